# ============================================================================
# 8_eco_patch.tcl
# Functional patch on the routed fetch unit
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl
source constraints/clock_trunk_layers.tcl
source tools/eco_hooks.tcl

set start_time [clock seconds]
set start_dir  $::env(ECO_START_DIR)
set patch_file $::env(ECO_PATCH)

read_corner_libraries
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A start read back from a DEF, as an ECO after a held route is, keeps no
# supply rules, so the grid's own are set again for the new cells.
if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
}

set_dont_use $dont_use_cells

# An ECO may keep its new wires below the clock trunks' layers.
set eco_signal_layers $signal_layers
if {[info exists ::env(ECO_SIGNAL_LAYERS)] && $::env(ECO_SIGNAL_LAYERS) ne ""} {
    set eco_signal_layers $::env(ECO_SIGNAL_LAYERS)
}
set_routing_layers -signal $eco_signal_layers -clock [join $clock_trunk_layers -]

foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/6_final.spef
}
set start_timing [timing_summary]

# ============================================================================
# Patch file
# ============================================================================

source $patch_file
foreach name {eco_new_instances eco_new_flops eco_new_nets eco_connections eco_removed_instances} {
    if {![info exists $name]} {
        error "patch $patch_file: $name is not set"
    }
}

# The netlist writes brackets in names escaped, and the start keeps them so.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}

proc find_instance {name} {
    foreach form [list $name [escaped $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "patch: no instance $name"
}

proc find_net {name} {
    foreach form [list $name [escaped $name]] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "patch: no net $name"
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

# Pins of every signal net, to find the nets that the patch and the repairs
# change
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc changed_nets {start_pins} {
    set changed {}
    dict for {name terms} [net_pins] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $terms} {
            lappend changed [$::block findNet $name]
        }
    }
    return $changed
}

# ============================================================================
# Start record
# ============================================================================

# Fill and decap cells are placed again once the patch is in.
remove_fillers

# Place, master and status of every start cell, and the pins of its nets

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_pins [net_pins]
set held_nets  {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    }
}

global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================

set flop_master SDFHx1_ASAP7_75t_L
set new_insts   {}
set new_flops   {}

foreach name $eco_new_nets {
    if {[$block findNet [escaped $name]] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block [escaped $name]
}

proc create_instance {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name for $name"
    }
    set name [escaped $name]
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        error "patch: the name $name is taken"
    }
    return [odb::dbInst_create $::block $master $name]
}

foreach entry $eco_new_instances {
    lassign $entry name master
    lappend new_insts [create_instance $name $master]
}

# New flops take the clock net of their reference register.
foreach entry $eco_new_flops {
    lassign $entry name reference
    set reference_inst [find_instance $reference]
    set clock_net [[$reference_inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "patch: reference register $reference has no clock net"
    }
    set flop [create_instance $name $flop_master]
    [$flop findITerm CLK] connect $clock_net
    lappend new_insts $flop
    lappend new_flops [list $flop $reference_inst]
}

# Pins of new cells are connected, and input pins of start cells moved from
# their old net to the one named.
set flop_names   [lmap entry $new_flops {[lindex $entry 0] getName}]
set patched_nets {}
foreach entry $eco_connections {
    lassign $entry inst_name pin net_name
    set inst  [find_instance $inst_name]
    set net   [find_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    if {[$inst getName] in $flop_names && $pin ni {D QN}} {
        error "patch: new flop $inst_name may only take D and QN, not $pin"
    }
    if {[dict exists $start_cells [$inst getName]]} {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            error "patch: $inst_name/$pin is no input pin, so it cannot be rewired"
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend patched_nets [[$iterm getNet] getName]
        }
        $iterm disconnect
    } elseif {[$iterm getNet] ne "NULL"} {
        error "patch: $inst_name/$pin is connected twice"
    }
    $iterm connect $net
    lappend patched_nets [$net getName]
}

# Removed cells go, and with them the nets left without pins.
set removed_names {}
foreach name $eco_removed_instances {
    set inst [find_instance $name]
    if {![dict exists $start_cells [$inst getName]]} {
        error "patch: $name is no start cell"
    }
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne "NULL"} {
            lappend patched_nets [$net getName]
        }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}

set removed_nets 0
set patched_nets [lsort -unique $patched_nets]
foreach name $patched_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# Every net that the patch touched and that still has loads must have
# exactly one driver, a cell output or an input port.
foreach name $patched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "patch: net $name has $drivers drivers and $loads loads"
    }
}

# Every input of a new cell must be driven, and every new cell powered. The
# scan pins of new flops are joined to their chains below.
global_connect
foreach inst $new_insts {
    set is_flop [expr {[$inst getName] in $flop_names}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] ne "NULL" || ($is_flop && [$mterm getName] in {SE SI})} {
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "INPUT"} {
            error "patch: pin [$inst getName]/[$mterm getName] is not connected"
        }
    }
}

# ============================================================================
# First places
# ============================================================================

proc pin_location {term} {
    if {[string match *dbITerm* $term]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        return [list $x $y]
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Centroid of the placed pins on a cell's signal nets. A flop's clock and
# scan pins are left out, since their nets span a whole cluster.
proc pin_centroid {inst} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![is_placed [$other getInst]]} {
                continue
            }
            lassign [pin_location $other] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        foreach bterm [$net getBTerms] {
            lassign [pin_location $bterm] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# New cells that only meet other new cells are placed once those are.
set first_places [dict create]
set unplaced $new_insts
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set centroid [pin_centroid $inst]
        if {![llength $centroid]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$centroid
        $inst setPlacementStatus PLACED
        dict set first_places [$inst getName] $centroid
    }
    if {[llength $waiting] == [llength $unplaced]} {
        set core [$block getCoreArea]
        foreach inst $waiting {
            set centroid [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
            $inst setLocation {*}$centroid
            $inst setPlacementStatus PLACED
            dict set first_places [$inst getName] $centroid
            puts "[$inst getName] meets no placed pin and starts at the core's centre"
        }
        break
    }
    set unplaced $waiting
}

# Sites of removed cells
# A patch may give a new cell the site of a start cell that it removes, whose
# rows hold no pin or wire of another net. The cell is held there, and
# repair leaves it as the patch gives it, so that it keeps fitting the site.
set site_insts {}
if {[info exists eco_sites]} {
    foreach entry $eco_sites {
        lassign $entry name removed
        set inst [find_instance $name]
        if {[$inst getName] in $flop_names || $removed ni $eco_removed_instances} {
            error "patch: $name cannot take the site of $removed, which the patch does not remove"
        }
        lassign [dict get $start_cells $removed] master x y orient
        if {[[$inst getMaster] getWidth] > [[[ord::get_db] findMaster $master] getWidth]} {
            error "patch: $name is wider than the site of $removed"
        }
        $inst setLocation $x $y
        $inst setOrient $orient
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        dict set first_places [$inst getName] [list $x $y]
        lappend site_insts $inst
    }
}

# The first places are refined: each new cell moves to the centroid of its
# nets' pins, new cells included where they now stand, so that a chain of new
# cells lies along the line between the start pins that it joins.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        if {$inst in $site_insts} {
            continue
        }
        set centroid [pin_centroid $inst]
        if {[llength $centroid]} {
            $inst setLocation {*}$centroid
            dict set first_places [$inst getName] $centroid
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Chains as the start's report lists them
set chains {}
set chain_file [open $start_dir/reports/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain \d+ length} $line]} {
        lappend chains {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lset chains end [concat [lindex $chains end] [list $name]]
    }
}
close $chain_file

set flop_clock [dict create]
foreach clock [list $scan_core_clock $scan_fabric_clock] {
    foreach inst [scan_flops $clock] {
        dict set flop_clock [$inst getName] $clock
    }
}

# Walks back from a scan input over buffers and inverters to its register.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new flop follows the nearest flop of a chain of its own clock, or
# precedes it at a chain's end, so that the scan output keeps its driver.
# Its enable comes from that flop's enable net, a leaf of the scan_en tree.
set scan_lines {}
foreach entry $new_flops {
    lassign $entry flop reference
    if {![dict exists $flop_clock [$reference getName]]} {
        error "reference register [$reference getName] is on no scan chain clock"
    }
    set clock [dict get $flop_clock [$reference getName]]
    set best {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        if {[dict get $flop_clock [lindex $chain 0]] ne $clock} {
            continue
        }
        for {set position 0} {$position < [llength $chain]} {incr position} {
            set inst [$block findInst [lindex $chain $position]]
            set gap [distance $flop $inst]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $index $position]
            }
        }
    }
    lassign $best gap index position
    set chain [lindex $chains $index]
    if {$position == [llength $chain] - 1} {
        incr position -1
    }
    set previous  [$block findInst [lindex $chain $position]]
    set following [$block findInst [lindex $chain [expr {$position + 1}]]]
    set scan_input [$following findITerm SI]
    if {[scan_source $scan_input] ne $previous} {
        error "chain $index: [$following getName] is not fed by [$previous getName] as the report says"
    }
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        error "patch: new flop [$flop getName] has no QN net"
    }
    set shift_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $shift_net
    $scan_input connect $output_net
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    lset chains $index [linsert $chain [expr {$position + 1}] [$flop getName]]
    lappend scan_lines "[$flop getName] on chain $index after [$previous getName], before [$following getName]"
}

# Chain report with the new flops. Every SDFH stage inverts, so a chain of
# odd length inverts.
set domain_flops [dict create]
dict for {name clock} $flop_clock {
    dict lappend domain_flops $clock [$block findInst $name]
}
foreach entry $new_flops {
    lassign $entry flop reference
    dict lappend domain_flops [dict get $flop_clock [$reference getName]] $flop
}
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report "first synchronizer stages: [llength [first_sync_stages $domain_flops]]"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    puts $chain_report "chain $index length [llength $chain] inverted [expr {[llength $chain] % 2}]"
    foreach name $chain {
        puts $chain_report "  $name"
    }
}
close $chain_report

# ============================================================================
# Legal places
# ============================================================================

# Start cells are locked while the new cells are legalized and repaired, and
# get their own status back before routing.
proc lock_start_cells {} {
    foreach name [dict keys $::start_cells] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_start_cells {} {
    dict for {name record} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [lindex $record 4]
        }
    }
}

lock_start_cells
detailed_placement

proc largest_displacement {} {
    set largest {0 -}
    dict for {name place} $::first_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set moved [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($::dbu)}]
        if {$moved > [lindex $largest 0]} {
            set largest [list $moved $name]
        }
    }
    return $largest
}
set placed_displacement [largest_displacement]

# ============================================================================
# Repair of the changed nets
# ============================================================================

# Only signal nets that the patch or an earlier repair changed may be
# buffered, and only the start cells on them resized. All other start cells
# and nets are held with dont_touch, which also bars their pins from rewiring.
# With ECO_HOLD_START=1 every start cell is held, so that repair only adds
# and sizes new cells.
set hold_start_cells [expr {[info exists ::env(ECO_HOLD_START)] && $::env(ECO_HOLD_START) eq "1"}]

proc hold_unchanged {changed} {
    set free_nets [dict create]
    set free_cells [dict create]
    foreach net $changed {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set free_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {!$::hold_start_cells || ![dict exists $::start_cells $name]} {
                dict set free_cells $name 1
            }
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    foreach name [dict keys $::start_cells] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && ![dict exists $free_cells $name]} {
            $inst setDoNotTouch 1
        }
    }
    return [dict size $free_nets]
}

proc release_unchanged {} {
    foreach net [$::block getNets] {
        $net setDoNotTouch [expr {[$net getName] in $::held_nets}]
    }
    dict for {name record} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch [lindex $record 5]
        }
    }
}

proc repair_changed {changed hold_margin} {
    set free [hold_unchanged $changed]
    puts "repair on $free changed signal nets"
    with_scan_free {repair_design -slew_margin $::slew_margin}
    # A start buffer that repair removed would be a removed start cell, so
    # buffer removal stays off. Pin swaps and clones only touch free cells.
    set block_margin $::setup_margin
    set ::setup_margin $::eco_setup_margin
    repair_setup -skip_buffer_removal
    set ::setup_margin $block_margin
    with_scan_free {repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options}
    release_unchanged
    detailed_placement
}

estimate_parasitics -placement
set placed_timing [timing_summary]
patch_repair_effort
repair_changed [changed_nets $start_pins] $hold_margin
set repaired_timing [timing_summary]
release_start_cells
foreach inst $site_insts {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}

# With ECO_ROUTE=held the stage stops before routing. The changed nets lose
# their wires, and a later stage routes them in a session that holds every
# other wire, since this session's router also moves neighbours and trunks.
set held_route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"}]

# ============================================================================
# New cells off held wires
# ============================================================================

# A held wire cannot move, so with ECO_CLEAR_WIRES=1 no new cell may stand
# where another net's wire or via lies within the spacing of its own shapes
# on M1, or within the end-of-line reach on M2, where a scan flop's pins and
# obstructions would short it. Each of its pins on M1 alone must also keep
# an M2 track over it that no held wire takes, and two pins may not depend on
# one such track, so that the router can reach them. The place of any other
# cell is blocked and the new cells are legalized again.
set clear_wires [expr {$held_route && [info exists ::env(ECO_CLEAR_WIRES)] && $::env(ECO_CLEAR_WIRES) eq "1"}]
set clear_halo  {M1 18 M2 35}
set access_layer [[[ord::get_db] getTech] findLayer M2]
set access_tracks [[$block findTrackGrid $access_layer] getGridY]
set access_reach [expr {[$access_layer getWidth] / 2 + [$access_layer getSpacing]}]

# Placed shapes of a cell on M1 and M2, each as {pin layer box}; obstructions
# have no pin.
proc placed_shapes {inst} {
    set master    [$inst getMaster]
    set transform [$inst getTransform]
    set shapes    [lmap shape [$master getObstructions] {list - $shape}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] $shape]
                }
            }
        }
    }
    set placed {}
    foreach entry $shapes {
        lassign $entry pin shape
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M1 M2}} {
            set box [$shape getBox]
            $transform apply $box
            lappend placed [list $pin $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $placed
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

# Wires and vias of held nets on M1 and M2 near each cell, each as {net
# layers box}. Only nets with a pin within 10 um of a cell are walked.
proc held_shapes_near {insts skip_nets} {
    set reach [expr {10 * $::dbu}]
    set halo  [dict get $::clear_halo M2]
    set near_shapes [dict create]
    set areas {}
    foreach inst $insts {
        set box [$inst getBBox]
        dict set near_shapes [$inst getName] {}
        lappend areas [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $skip_nets [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set near 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach area $areas {
                lassign $area inst x1 y1 x2 y2
                if {[overlaps $pin_box [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
                        [expr {$y2 + $reach}]]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {!$near} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"M1" ni $layers && "M2" ni $layers} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach area $areas {
                lassign $area inst x1 y1 x2 y2
                if {[overlaps $box $x1 $y1 $x2 $y2]} {
                    dict lappend near_shapes [$inst getName] [list [$net getName] $layers $box]
                }
            }
        }
    }
    return $near_shapes
}

# Cells that a held wire meets or whose M1 pins it cuts off, with the reason
proc crossed_cells {insts skip_nets} {
    set near_shapes [held_shapes_near $insts $skip_nets]
    set access_halo [dict get $::clear_halo M2]
    set crossed [dict create]
    foreach inst $insts {
        set held [dict get $near_shapes [$inst getName]]
        set pin_boxes [dict create]
        foreach entry [placed_shapes $inst] {
            lassign $entry pin layer box
            lassign $box x1 y1 x2 y2
            set halo [dict get $::clear_halo $layer]
            foreach shape $held {
                lassign $shape net layers held_box
                if {$layer in $layers && [overlaps $held_box [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
                        [expr {$x2 + $halo}] [expr {$y2 + $halo}]]} {
                    dict set crossed [$inst getName] "$net meets it on $layer"
                }
            }
            if {$pin ne "-"} {
                dict lappend pin_boxes $pin [list $layer $box]
            }
        }

        # Free M2 tracks over each pin that stands on M1 alone
        set sole_tracks [dict create]
        dict for {pin boxes} $pin_boxes {
            if {"M2" in [lmap entry $boxes {lindex $entry 0}]} {
                continue
            }
            set free {}
            foreach entry $boxes {
                lassign [lindex $entry 1] x1 y1 x2 y2
                foreach track $::access_tracks {
                    if {$track < $y1 || $track > $y2 || $track in $free} {
                        continue
                    }
                    set taken 0
                    foreach shape $held {
                        lassign $shape net layers held_box
                        if {"M2" in $layers && [overlaps $held_box [expr {$x1 - $access_halo}] \
                                [expr {$track - $::access_reach}] [expr {$x2 + $access_halo}] \
                                [expr {$track + $::access_reach}]]} {
                            set taken 1
                            break
                        }
                    }
                    if {!$taken} {
                        lappend free $track
                    }
                }
            }
            if {![llength $free]} {
                dict set crossed [$inst getName] "held M2 wires cover every track over pin $pin"
            } elseif {[llength $free] == 1} {
                if {[dict exists $sole_tracks $free]} {
                    dict set crossed [$inst getName] "pins [dict get $sole_tracks $free] and $pin share one free M2 track"
                }
                dict set sole_tracks $free $pin
            }
        }
    }
    return $crossed
}

proc place_off_held_wires {changed} {
    set skip_nets [dict create]
    foreach net $changed {
        dict set skip_nets [$net getName] 1
    }
    set insts {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && $inst ni $::site_insts} {
            lappend insts $inst
        }
    }
    set blockages {}
    set moved [dict create]
    for {set round 0} {$round < 10} {incr round} {
        set crossed [crossed_cells $insts $skip_nets]
        if {![dict size $crossed]} {
            break
        }
        dict for {name reason} $crossed {
            puts "placed off held wires: $name, since $reason"
            set box [[$::block findInst $name] getBBox]
            lappend blockages [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict set moved $name 1
        }
        lock_start_cells
        foreach inst $::site_insts {
            $inst setPlacementStatus FIRM
        }
        detailed_placement
        release_start_cells
        foreach inst $::site_insts {
            $inst setPlacementStatus PLACED
        }
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    if {[dict size $crossed]} {
        error "held wires still cross new cells after $round rounds: [dict keys $crossed]"
    }
    return [dict size $moved]
}

if {$held_route} {
    set changed [changed_nets $start_pins]
    if {$clear_wires} {
        set cleared_cells [place_off_held_wires $changed]
    }
    set rerouted [dict create]
    foreach net $changed {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set rounds             0
    set limit_misses       -
    set drc_count          -
    set antenna_violations -
    set routed_timing      "not routed in this stage\n"
}

# ============================================================================
# Routing
# ============================================================================

if {!$held_route} {
    # The router goes on from the wires that it finds, so every net whose pins
    # changed or moved loses its wire first.
    proc clear_changed_wires {changed} {
        foreach net $changed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    # Places of the cells that the ECO added, and the nets of those that moved
    proc new_cell_places {} {
        set places [dict create]
        foreach inst [$::block getInsts] {
            if {![dict exists $::start_cells [$inst getName]]} {
                dict set places [$inst getName] [$inst getLocation]
            }
        }
        return $places
    }

    proc moved_cell_nets {places} {
        set nets {}
        dict for {name place} $places {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [$inst getLocation] eq $place} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[signal_net $iterm] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        return $nets
    }

    set rerouted [dict create]
    proc note_rerouted {changed} {
        foreach net $changed {
            dict set ::rerouted [$net getName] 1
        }
    }

    set changed [changed_nets $start_pins]
    note_rerouted $changed
    clear_changed_wires $changed
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    proc route {drc_file} {
        lassign [split $::eco_signal_layers -] bottom top
        detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top
        return [regexp -all -line {^violation type} [exec cat $drc_file]]
    }

    set drc_count [route $report_dir/8_eco_patch_drc.rpt]
    if {$drc_count > 0} {
        set drc_count [route $report_dir/8_eco_patch_drc.rpt]
    }

    # The kit has no diode cell, so long new wires are mended with bridges.
    set antenna_violations [check_antennas -report_file $report_dir/8_eco_patch_antenna.rpt]
    if {$antenna_violations > 0} {
        repair_antennas -jumper_only
        set drc_count [route $report_dir/8_eco_patch_drc.rpt]
    }

    # Routed timing
    proc read_extracted {spef} {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $spef
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
    }

    # Setup, and hold and limits with scan_en free
    proc misses {} {
        set setup [worst_slack -max]
        with_scan_free {
            set hold [worst_slack -min]
            with_output_to_variable limits {
                report_check_types -max_slew -max_capacitance -violators
            }
        }
        set limit_misses [llength [regexp -all -inline -line {\(VIOLATED\)$} $limits]]
        return [list $setup $hold $limit_misses]
    }

    read_extracted $build_dir/7_eco.spef
    set routed_timing [timing_summary]
    lassign [misses] setup hold limit_misses
    puts "routed: setup $setup ps, hold $hold ps, $limit_misses limit misses"

    # A miss that the patch brought is repaired on the changed nets again, and
    # only the nets that this round changes are routed again.
    set rounds 0
    while {($setup < 0 || $hold < 0 || $limit_misses > 0) && $rounds < $eco_rounds} {
        incr rounds
        set round_pins [net_pins]
        remove_fillers
        set round_places [new_cell_places]
        global_route -start_incremental
        lock_start_cells
        repair_changed [changed_nets $start_pins] 0
        release_start_cells
        set changed [lsort -unique [concat [changed_nets $round_pins] [moved_cell_nets $round_places]]]
        note_rerouted $changed
        clear_changed_wires $changed
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        check_placement -verbose

        set drc_count [route $report_dir/8_eco_patch_drc.rpt]
        read_extracted $build_dir/7_eco.spef
        lassign [misses] setup hold limit_misses
        puts "round $rounds: setup $setup ps, hold $hold ps, $limit_misses limit misses"
    }

    set antenna_violations [check_antennas -report_file $report_dir/8_eco_patch_antenna.rpt]
}

# ============================================================================
# Start cells
# ============================================================================

# No start cell may have moved; a resized one is counted.
set moved {}
set resized {}
set removed 0
dict for {name record} $start_cells {
    lassign $record master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master -> [[$inst getMaster] getName]"
    }
}
if {[llength $moved]} {
    error "[llength $moved] start cells moved: [lrange $moved 0 9]"
}
if {$hold_start_cells && [llength $resized]} {
    error "[llength $resized] start cells were resized, though every start cell is held: [lrange $resized 0 4]"
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr added
    }
}

# ============================================================================
# Reports
# ============================================================================

lassign $placed_displacement displacement displaced_cell
set report_file $report_dir/eco_patch.rpt
set report [open $report_file w]
puts $report "patch              $patch_file"
puts $report "cells added        $added"
puts $report "cells removed      $removed"
puts $report "cells resized      [llength $resized]"
puts $report "nets removed       $removed_nets"
puts $report "nets rerouted      [dict size $rerouted]"
puts $report "largest move um    [format %.3f $displacement] ($displaced_cell)"
if {$clear_wires} {
    puts $report "placed off wires   $cleared_cells"
}
puts $report "repair rounds      $rounds"
puts $report "limit misses       $limit_misses"
puts $report "router violations  $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "run time s         [expr {[clock seconds] - $start_time}]"
puts $report "\nscan"
foreach line $scan_lines {
    puts $report "  $line"
}
foreach line $resized {
    puts $report "  resized $line"
}
puts $report "\nstart, extracted\n$start_timing"
puts $report "placed, estimated\n$placed_timing"
puts $report "repaired, estimated\n$repaired_timing"
puts $report "routed, extracted\n$routed_timing"
if {!$held_route} {
    puts $report "after the repair rounds, extracted\n[timing_summary]"
}
close $report
puts [exec cat $report_file]

if {!$held_route} {
    write_db $build_dir/7_eco.odb
    return
}

# Held outputs
# A DEF holds neither dont_touch nor the placement status that the database
# keeps, so both are written for the database that the routing stage reads.
set patch_dir $build_dir/patch
file mkdir $patch_dir
set channel [open $patch_dir/changed_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel

set channel [open $patch_dir/flags.txt w]
foreach inst [$block getInsts] {
    puts $channel "cell [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName] 1"
    }
}
close $channel

write_db      $build_dir/7_patch.odb
write_def     $build_dir/7_patch.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/7_patch.v
