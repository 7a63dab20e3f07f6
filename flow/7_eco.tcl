# ============================================================================
# 7_eco.tcl
# Timing and slew ECO on the routed fetch unit
# ============================================================================

source flow/settings.tcl
source constraints/clock_trunk_layers.tcl

set start_time [clock seconds]

read_corner_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Setup, and hold and data limits with scan_en free. A limit miss on a pin
# of a clock net counts as a clock miss, and the net is kept for the clock
# slew repair below.
proc misses {} {
    set setup [worst_slack -max]
    with_scan_free {
        set hold [worst_slack -min]
        with_output_to_variable limits {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    set data 0
    set ::clock_miss_nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $limits] {
        set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend ::clock_miss_nets $net
        } else {
            incr data
        }
    }
    set ::clock_miss_nets [lsort -unique $::clock_miss_nets]
    return [list $setup $hold $data [llength $::clock_miss_nets]]
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ============================================================================
# Trunk layers
# ============================================================================

proc reaches_pin {net x0 y0 x1 y1} {
    set reach [expr {round($::trunk_pin_reach * $::dbu)}]
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        if {$x0 >= [$box xMin] - $reach && $y0 >= [$box yMin] - $reach &&
            $x1 <= [$box xMax] + $reach && $y1 <= [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# Trunk nets with wire below the trunk layers away from their pins
proc stray_trunk_nets {} {
    set strays {}
    set shape  [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach port {clk hclk} {
        foreach net [dict keys [trunk_nets $port]] {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            $walker begin [$net getWire]
            while {[$walker next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] in $::clock_trunk_layers} {
                    continue
                }
                if {![reaches_pin $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend strays $net
                    break
                }
            }
        }
    }
    return $strays
}

# The router joins two trunk pins that lie close together with a short wire on
# a low layer. Such pins are moved apart, the movable one of each pair, so that
# the net climbs to the trunk layers between them. The legalizer put a moved
# buffer back into its old site, so each round moves it one spread further.
proc spread_trunk_pins {net round} {
    set spread [expr {round($::trunk_pin_spread * $::dbu)}]
    set away   [expr {$round * $spread}]
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    set moved {}
    foreach a $insts {
        foreach b $insts {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            if {$a eq $b || abs($ax - $bx) + abs($ay - $by) >= $spread} {
                continue
            }
            set move [expr {[$b getPlacementStatus] eq "FIRM" ? $a : $b}]
            set other [expr {$move eq $a ? $b : $a}]
            if {[$move getPlacementStatus] eq "FIRM"} {
                continue
            }
            lassign [$move getLocation] mx my
            lassign [$other getLocation] ox oy
            set step [expr {$mx >= $ox ? $away : -$away}]
            $move setLocation [expr {$ox + $step}] $my
            lappend moved $move
        }
    }
    return $moved
}

# A buffer right under a clock port's pin shares a routing cell with it, so
# the router joins them below the trunk layers. Such a buffer moves twice the
# spread away from the pin, into the core, since the legalizer put it back
# into its old site from a spread away.
proc spread_port_loads {net} {
    set spread [expr {round($::trunk_pin_spread * $::dbu)}]
    set die    [[ord::get_db_block] getDieArea]
    set moved  {}
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            if {[$inst getPlacementStatus] eq "FIRM" ||
                abs($x - [$pin xMin]) + abs($y - [$pin yMin]) >= $spread} {
                continue
            }
            set height [[$inst getMaster] getHeight]
            set away   [expr {2 * $spread}]
            if {[$pin yMax] >= [$die yMax]} {
                $inst setLocation $x [expr {[$pin yMin] - $away - $height}]
            } elseif {[$pin yMin] <= [$die yMin]} {
                $inst setLocation $x [expr {[$pin yMax] + $away}]
            } elseif {[$pin xMin] <= [$die xMin]} {
                $inst setLocation [expr {[$pin xMax] + $away}] $y
            } else {
                $inst setLocation [expr {[$pin xMin] - $away - [[$inst getMaster] getWidth]}] $y
            }
            lappend moved $inst
        }
    }
    return $moved
}

# Wire of other nets within a micron of a net's stray shapes, which the router
# met on the trunk layers and went round below them
proc nets_beside_strays {net} {
    set reach [expr {round($::trunk_pin_reach * $::dbu)}]
    set boxes {}
    set shape  [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $::clock_trunk_layers &&
            ![reaches_pin $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            lappend boxes [list [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] \
                                [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]]
        }
    }
    set beside {}
    foreach other [[ord::get_db_block] getNets] {
        if {$other eq $net || [$other getWire] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        $walker begin [$other getWire]
        while {[$walker next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::clock_trunk_layers} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    lappend beside $other
                    break
                }
            }
            if {[llength $beside] && [lindex $beside end] eq $other} {
                break
            }
        }
    }
    return $beside
}

# The legalizer puts a moved buffer back into its old site where no other
# site is free near the new one. From the second round a moved buffer is held
# at the nearest site clear of fixed cells and a spread from the net's other
# cells, and its neighbours make way.
proc hold_clear_of_fixed {inst net} {
    set block [ord::get_db_block]
    set spread [expr {round($::trunk_pin_spread * $::dbu)}]
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend others [[$iterm getInst] getLocation]
        }
    }
    set box   [$inst getBBox]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set spans {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin]} {
            lappend spans [list [$row_box xMin] [$row_box xMax]]
        }
    }
    set fixed {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && ([$other isFixed] || [[$other getMaster] isBlock]) &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend fixed [list [$other_box xMin] [$other_box xMax]]
        }
    }
    if {![llength $spans]} {
        return 0
    }
    set origin [lindex $spans 0 0]
    set start  [expr {$origin + round(double([$box xMin] - $origin) / $site) * $site}]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set shift 0
    while 1 {
        set low  [expr {$start + $shift}]
        set high [expr {$low + $width}]
        set free 0
        foreach span $spans {
            if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
                set free 1
            }
        }
        foreach span $fixed {
            if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                set free 0
            }
        }
        foreach other $others {
            lassign $other ox oy
            if {abs($low - $ox) + abs([$box yMin] - $oy) < $spread} {
                set free 0
            }
        }
        if {$free} {
            break
        }
        set shift [expr {$shift > 0 ? -$shift : $site - $shift}]
        if {abs($shift) > 400 * $site} {
            return 0
        }
    }
    $inst setLocation [expr {$start + $shift}] [$box yMin]
    $inst setPlacementStatus FIRM
    return 1
}

set dbu [$block getDbUnitsPerMicron]
set strays [stray_trunk_nets]
puts "trunk nets off the trunk layers: [lmap net $strays {$net getName}]"
set trunk_rounds 0
set held {}
while {[llength $strays] && $trunk_rounds < $eco_rounds} {
    incr trunk_rounds
    remove_fillers
    global_route -start_incremental
    # The router goes on from the wires it finds, so the wires of the stray
    # nets and of every net on a moved cell go first.
    set rerouted $strays
    set held {}
    foreach net $strays {
        set moved [concat [spread_trunk_pins $net $trunk_rounds] [spread_port_loads $net]]
        if {![llength $moved] && $trunk_rounds > 1} {
            lappend rerouted {*}[nets_beside_strays $net]
        }
        if {$trunk_rounds > 1} {
            foreach inst $moved {
                if {[hold_clear_of_fixed $inst $net]} {
                    lappend held $inst
                }
            }
        }
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend rerouted [$iterm getNet]
                }
            }
        }
    }
    foreach net [lsort -unique $rerouted] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set strays [stray_trunk_nets]
    puts "trunk round $trunk_rounds: [lmap net $strays {$net getName}]"
}

# ============================================================================
# Routed timing
# ============================================================================

read_extracted $build_dir/7_eco.spef
set routed_timing [timing_summary]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
lassign [misses] setup hold data_misses clock_misses
puts "routed: setup $setup ps, hold $hold ps, $data_misses data and $clock_misses clock limit misses"

# ============================================================================
# Clock slew
# ============================================================================

# The tree builder sizes from its estimate of the wires. A clock net that
# reads slow once routed gets the next larger clock buffer as its driver, and
# the nets of that buffer are routed again.
set clock_rounds 0
while {$clock_misses > 0 && $clock_rounds < $eco_rounds} {
    incr clock_rounds
    set drivers {}
    foreach net $clock_miss_nets {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set size [lsearch -exact $clock_cells [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_cells] - 1} {
            puts "clock net [$net getName]: driver [$driver getName] has no larger clock buffer"
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $clock_cells [expr {$size + 1}]]]
        lappend drivers $driver
        puts "clock net [$net getName]: [$driver getName] now [[$driver getMaster] getName]"
    }
    if {![llength $drivers]} {
        break
    }

    remove_fillers
    global_route -start_incremental
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    read_extracted $build_dir/7_eco.spef
    lassign [misses] setup hold data_misses clock_misses
    puts "clock round $clock_rounds: setup $setup ps, hold $hold ps, $data_misses data and $clock_misses clock limit misses"
}

# ============================================================================
# Derated input cones
# ============================================================================

# A Liberty view keeps one setup arc for each input, taken from its longest
# path without derates and derated as one cell. A deep cone that is shorter
# without derates but longer with them then reads optimistic in the view. The
# cells of the worst path from each listed port take their SLVT flavour, which
# keeps their footprints and wires, so that the cone no longer sets the port's
# derated slack.
foreach port $derated_input_ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scene ss -sort_by_slack \
                          -group_path_count 1] 0]
    set swapped {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        if {$inst in $swapped || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster eq "NULL" || [[$inst getMaster] isSequential]} {
            continue
        }
        $inst swapMaster $faster
        lappend swapped $inst
    }
    puts "derated cone of $port: [llength $swapped] cells to SLVT, [lmap inst $swapped {$inst getName}]"
}
if {[llength $derated_input_ports]} {
    read_extracted $build_dir/7_eco.spef
    lassign [misses] setup hold data_misses clock_misses
    puts "derated cones: setup $setup ps, hold $hold ps, $data_misses data and $clock_misses clock limit misses"
}

# ============================================================================
# Repair
# ============================================================================

# The edits of a round run in one incremental session, so that only the nets
# that they touch are routed again. A net that the router takes round a
# crowded corner can miss again once routed, which a further round mends.
set rounds 0
while {($setup < 0 || $hold < 0 || $data_misses > 0) && $rounds < $eco_rounds} {
    incr rounds
    remove_fillers
    global_route -start_incremental

    with_scan_free {repair_design -slew_margin $slew_margin}
    repair_setup
    with_scan_free {repair_timing -hold -hold_margin 0}

    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    lassign [split $signal_layers -] bottom top
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    read_extracted $build_dir/7_eco.spef
    lassign [misses] setup hold data_misses clock_misses
    puts "round $rounds: setup $setup ps, hold $hold ps, $data_misses data and $clock_misses clock limit misses"
}

# ============================================================================
# Reports
# ============================================================================

set report_file $report_dir/7_eco.rpt
set report [open $report_file w]
puts $report "instances          [llength [$block getInsts]]"
puts $report "trunk rounds       $trunk_rounds"
puts $report "trunk nets off M6 and M7 [llength $strays]"
puts $report "clock slew rounds  $clock_rounds"
puts $report "ECO rounds         $rounds"
puts $report "data limit misses  $data_misses"
puts $report "clock slew misses  $clock_misses"
puts $report "run time s         [expr {[clock seconds] - $start_time}]"
puts $report "\nrouted\n$routed_timing"
puts $report "after the ECO\n[timing_summary]"
close $report
puts [exec cat $report_file]

write_db $build_dir/7_eco.odb
