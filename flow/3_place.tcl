# ============================================================================
# 3_place.tcl
# Placement, scan stitching and repair of the fetch unit
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl
source flow/spares.tcl

set start_time [clock seconds]

read_libraries
read_db $build_dir/2_pdn.odb
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC)
}
puts $sdc_messages
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Loop centre
# ============================================================================

# The F0 select is the fan-in cone of the loop macros' address pins, with the
# position registers but without the other units' registers that feed it. It
# is held, with the root clock gates, to the middle quarter of the channel
# between the NLP columns, under the clock pin and level with the midpoint of
# the two rows of data address pins, so that every loop macro stays within reach.
set loop_pins {}
foreach pattern [list $data_macros $tag_macros $nlp_macros] {
    set macros [get_cells $pattern -filter "ref_name =~ fakeram*"]
    lappend loop_pins {*}[get_pins -of_objects $macros -filter "name =~ addr_in*"]
}
set loop_cells {}
foreach cell [get_fanin -to $loop_pins -only_cells -flat] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[get_property $cell is_sequential] && ![string match $position_registers [$inst getName]]} {
        continue
    }
    lappend loop_cells $inst
}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend loop_cells [$iterm getInst]
    }
}

set channel_west  {}
set channel_east  {}
set channel_south {}
set channel_north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $nlp_macros [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend channel_west [$box xMax]
    } else {
        lappend channel_east [$box xMin]
    }
    lappend channel_south [$box yMin]
    lappend channel_north [$box yMax]
}
set channel_south [tcl::mathfunc::min {*}$channel_south]
set channel_north [tcl::mathfunc::max {*}$channel_north]
set margin        [expr {3 * ($channel_north - $channel_south) / 8}]
set loop_region [odb::dbRegion_create $block loop_centre]
odb::dbBox_create $loop_region \
    [tcl::mathfunc::max {*}$channel_west] [expr {$channel_south + $margin}] \
    [tcl::mathfunc::min {*}$channel_east] [expr {$channel_north - $margin}]
set loop_group [odb::dbGroup_create $loop_region loop_centre]
foreach inst $loop_cells {
    $loop_group addInst $inst
}

# ============================================================================
# Hold buffer room
# ============================================================================

# Each macro's pin edge keeps a strip, half the channel deep where another
# macro faces it, at a lower density through global placement, which leaves
# room for about five hold buffers at every input once the tree is built. The
# legalizer treats such blockages as hard, so they go before it runs.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set hold_blockages {}
foreach inst $macros {
    set box [$inst getBBox]
    set depth $hold_room_depth
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {[$inst getOrient] eq "R0"} {
            set gap [expr {([$box xMin] - [$other_box xMax]) / double($dbu)}]
        } else {
            set gap [expr {([$other_box xMin] - [$box xMax]) / double($dbu)}]
        }
        if {$gap > 0} {
            set depth [expr {min($depth, $gap / 2 - $macro_halo)}]
        }
    }
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
        set strip [list [expr {$edge - $depth}] $y_min $edge $y_max]
    } else {
        set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
        set strip [list $edge $y_min [expr {$edge + $depth}] $y_max]
    }
    lappend hold_blockages [create_blockage -region $strip -max_density $hold_room_density]
}

# Channel middle
# Where two facing macros leave room between their strips, as in the
# derivative's data channel, the middle keeps a lower density through global
# placement too. Without it the return stack's registers took the free room
# there, away from the FTQ, and the predictor paths failed on global routes.
if {$channel_density ne ""} {
    set data_array [lmap inst $macros {
        if {![string match $data_macros [$inst getName]]} continue
        set inst
    }]
    foreach inst $data_array {
        if {[$inst getOrient] ne "MY"} {
            continue
        }
        set box [$inst getBBox]
        foreach other $data_array {
            set other_box [$other getBBox]
            if {[$other getOrient] ne "R0" || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
                continue
            }
            set west [expr {[$box xMax] / double($dbu) + $macro_halo + $hold_room_depth}]
            set east [expr {[$other_box xMin] / double($dbu) - $macro_halo - $hold_room_depth}]
            if {$east <= $west || [$other_box xMin] - [$box xMax] > 2 * $data_channel_width * $dbu} {
                continue
            }
            set south [expr {max([$box yMin], [$other_box yMin]) / double($dbu)}]
            set north [expr {min([$box yMax], [$other_box yMax]) / double($dbu)}]
            lappend hold_blockages [create_blockage -region [list $west $south $east $north] -max_density $channel_density]
        }
    }
}

# ============================================================================
# First global placement
# ============================================================================

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

set chains [stitch_scan_chains [list $scan_core_clock $scan_clock_chains $scan_fabric_clock 1] \
    $report_dir/scan_chains.txt]
puts "scan chains stitched: $chains"

# The scan ports follow their chains along the north edge, within the
# constraints that the floorplan stored; every other pin stays. A grade in the
# released block's place keeps the released scan ports too, as does a layout
# that keeps the released order.
if {$released_pins eq "" && $scaled_pins eq ""} {
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                $bpin setPlacementStatus PLACED
            }
        }
    }
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach blockage $hold_blockages {
    odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Spare cells
# ============================================================================

# Clusters of spare cells go in after the last global placement, so that
# legalization makes their room; none without a mix.
set spare_clusters 0
if {[dict size $spare_mix]} {
    set spare_clusters [place_spares]
}

# ============================================================================
# Repair and legalization
# ============================================================================

# The functional SDC holds scan_en at 0, so repair leaves its net alone
# unless told to buffer ports under case analysis too.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair at ideal clocks, so that the tree is built on a placement that
# already meets timing and the repair after the tree only trims.
repair_setup
global_connect
detailed_placement
check_placement -verbose

# Every new buffer must sit on both supplies.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are not connected"
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

# Scan enable tree
set tree_buffers 0
set tree_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }
}

# Early drop estimate
# Before the tree is built each clock gate drives its whole register group, so
# the gates' outputs are left out; all else toggles at the default activity.
set_top_layer_rc
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == GCLK"] -activity 0
set drop {}
foreach net {VDD VSS} {
    with_output_to_variable analysis {
        analyze_power_grid -net $net -vsrc $build_dir/2_pdn.$net.vsrc
    }
    regexp {Percentage drop\s*:\s*([0-9.]+)} $analysis -> percent
    lappend drop "$net $percent%"
}

# Five worst setup paths over all groups, start, end and slack
with_output_to_variable summary {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary
}
set worst {}
foreach line [split $summary \n] {
    if {[regexp {^(\S+) .*?(\S+) \(.*?\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
        lappend worst [list $slack $start $end]
    }
}
set worst [lrange [lsort -real -index 0 $worst] 0 4]

set report_file $report_dir/3_place.rpt
set report [open $report_file w]
puts $report "instances        [llength [$block getInsts]]"
puts $report "scan chains      $chains"
puts $report "loop centre      [llength $loop_cells] cells"
puts $report "scan_en tree     $tree_buffers buffers"
puts $report "spare clusters   $spare_clusters"
puts $report "early IR drop    [join $drop {, }]"
puts $report "run time s       [expr {[clock seconds] - $start_time}]"
puts $report "worst paths at SS"
foreach path $worst {
    puts $report [format "  %10.2f  %-50s %s" {*}$path]
}
close $report
report_design_area                                       >> $report_file
report_worst_slack -max                                  >> $report_file
report_tns                                               >> $report_file
report_wns                                               >> $report_file
report_checks -path_delay max -to $loop_pins -format summary -group_path_count 5 >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $report_file
puts [exec head -30 $report_file]

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# A constraint that matches nothing, or an unconstrained endpoint, fails the
# stage once the database is written.
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
}
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints -verbose
}
if {[string trim $unconstrained] ne ""} {
    error "unconstrained endpoints:\n$unconstrained"
}
