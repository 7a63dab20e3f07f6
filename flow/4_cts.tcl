# ============================================================================
# 4_cts.tcl
# Clock tree of the fetch unit
# ============================================================================

source flow/settings.tcl

set start_time [clock seconds]

read_corner_libraries
read_db $build_dir/3_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches meets a buffer of its own ahead of the logic.
# Clock ports get theirs from the tree. Timing repair once moved a load of a
# port's buffer onto the port's own net, which left the port unbuffered, so
# the nets between the ports and their buffers are held.
buffer_ports

# An input whose only load is a buffer that placement took far into the core
# gets a buffer of its own at its pin, where a port reach is set, since the
# timing view lumps the long wire into the pin's capacitance.
if {$port_buffer_reach ne ""} {
    set reach [expr {round($port_buffer_reach * $dbu)}]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" ||
            [$bterm getName] in {clk hclk} || [llength [$net getITerms]] != 1} {
            continue
        }
        set load  [[lindex [$net getITerms] 0] getInst]
        set pin  [$bterm getBBox]
        lassign [$load getLocation] x y
        if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) <= $reach} {
            continue
        }
        set core [$block getCoreArea]
        set px [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
        set py [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $dbu)}]
        set name "[string map {\[ _ \] ""} [$bterm getName]]_pin"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${name}_buffer]
        set inner  [odb::dbNet_create $block $name]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        incr added
    }
    global_connect
    puts "port buffers at the pins: $added"
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# The core reset's buffer drives only the asynchronous pins of its
# synchroniser, which no later repair times, so it is kept from removal.
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}
detailed_placement

# ============================================================================
# Trunks
# ============================================================================

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# The buffer takes the name of the net that it drives, with _buffer added,
# since a netlist reader refuses a cell and a net of one name.
proc add_clock_buffer {name master input_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net  [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}

# Each clock port drives a root buffer among its clock gates. The root net
# feeds one buffer for each gate and one for the ungated registers, so that
# no net above a gate reaches a register. The global router counts a gate's
# clock pin as a register's, so each gate takes its clock from a feed buffer
# of its own, and every net above the feeds keeps to the trunk layers. Macro
# clock pins on the port wait outside the tree, since the tree builder would
# give them a tree of their own, clocked ahead of the registers.
proc build_trunk {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set gates {}
    set macros {}
    set registers {}
    set feeds {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match $::clock_gate_cells [$inst getName]]} {
            lappend gates $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend registers $iterm
        }
    }
    set location [centroid [lmap iterm $gates {$iterm getInst}]]

    foreach iterm [concat $gates $macros $registers] {
        $iterm disconnect
    }
    set trunk_net [add_clock_buffer ${port}_root $::clock_root_cell $port_net $location]
    foreach iterm $gates {
        set gate [$iterm getInst]
        set name "[string map {. _} [$gate getName]]_feed"
        $iterm connect [add_clock_buffer $name $::gate_feed_cell $trunk_net [$gate getLocation]]
        lappend feeds $gate [$block findInst ${name}_buffer]
    }
    set free_net [add_clock_buffer ${port}_free $::clock_root_cell $trunk_net $location]
    foreach iterm $registers {
        $iterm connect $free_net
    }
    puts [format "%-5s trunk: %d gates, %d ungated registers, %d macros held back" \
        $port [llength $gates] [llength $registers] [llength $macros]]
    return [list $macros $feeds]
}

set held_macros {}
set gate_feeds  {}
foreach port {clk hclk} {
    lassign [build_trunk $port] macros feeds
    foreach iterm $macros {
        lappend held_macros $port $iterm
    }
    lappend gate_feeds {*}$feeds
}

# ============================================================================
# Tree
# ============================================================================

# The tree is built to a tighter slew than the limit, which leaves room for
# the routed wires; the constraints are read again after it.
set_max_transition -clock_path $tree_slew [all_clocks]

unset_dont_use $clock_cells
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr none {*}[tree_bounds $tree_max_skew $tree_sink_slew]

# ============================================================================
# Macros on the register tree
# ============================================================================

# Leaves of the ungated tree: buffers reached from the port through buffers
# alone, whose loads include registers
proc ungated_leaves {port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves [[$net getFirstOutput] getInst]
        }
    }
    return $leaves
}

proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Each held macro gets a buffer of its own at its clock pin, driven from the
# same net as the nearest leaf buffer of the ungated tree, so that the macro
# is clocked with the registers around it.
set macro_buffers {}
foreach {port iterm} $held_macros {
    set macro   [$iterm getInst]
    set nearest ""
    foreach leaf [ungated_leaves $port] {
        if {$nearest eq "" || [distance $leaf $iterm] < [distance $nearest $iterm]} {
            set nearest $leaf
        }
    }
    set pin [$iterm getBBox]
    if {[$macro getOrient] eq "R0"} {
        set location [list [expr {[$pin xMin] - 3 * $dbu}] [$pin yMin]]
    } else {
        set location [list [expr {[$pin xMax] + $dbu}] [$pin yMin]]
    }
    set name "[string map {. _ \\ "" \[ _ \] ""} [$macro getName]]_clock"
    set tap [[$nearest findITerm A] getNet]
    set parent [$tap getFirstOutput]
    if {$macro_clock_tap eq "branch" && $parent ne "NULL"} {
        # A copy of the leaf's parent, beside it, feeds the macro buffers
        # of that leaf alone.
        set parent [$parent getInst]
        set branch "[$parent getName]_macro"
        if {[$block findNet $branch] eq "NULL"} {
            add_clock_buffer $branch [[$parent getMaster] getName] [[$parent findITerm A] getNet] \
                [$parent getLocation]
            lappend macro_buffers ${branch}_buffer
        }
        set tap [$block findNet $branch]
    }
    set net [add_clock_buffer $name $macro_clock_cell $tap $location]
    $iterm connect $net
    lappend macro_buffers $name
}
set_dont_use $clock_cells

detailed_placement

# ============================================================================
# Port budgets after the tree
# ============================================================================

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_timing [timing_summary]

# ============================================================================
# Repair
# ============================================================================

with_scan_free {repair_design -slew_margin $slew_margin}
repair_setup
with_scan_free {repair_timing -hold -hold_margin $hold_margin}
detailed_placement

# ============================================================================
# Gate feeds
# ============================================================================

proc overlaps_fixed {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# Each feed buffer abuts its gate on the side of the gate's clock pin, so
# that the short net between them, which the router keeps below the trunk
# layers, stays within reach of the pins. Where a tap, a fixed cell or the
# row's end lies there, the gate moves over by the feed's width, or, where a
# fixed cell lies there too, to the nearest free place in its row. Both are
# fixed from here on.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
foreach {gate feed} $gate_feeds {
    set box   [$gate getBBox]
    set width [[$feed getMaster] getWidth]
    set x [expr {[$box xMin] - $width}]
    if {[overlaps_fixed $x [$box yMin] [$box xMin] [$box yMax]]} {
        set row_spans {}
        foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == [$box yMin]} {
                lappend row_spans [list [$row_box xMin] [$row_box xMax]]
            }
        }
        set row_fixed {}
        foreach inst [[ord::get_db_block] getInsts] {
            set other [$inst getBBox]
            if {([$inst getPlacementStatus] in {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]) &&
                [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                lappend row_fixed [list [$other xMin] [$other xMax]]
            }
        }
        set shift $width
        while 1 {
            set low  [expr {[$box xMin] + $shift - $width}]
            set high [expr {[$box xMax] + $shift}]
            set free 0
            foreach span $row_spans {
                if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
                    set free 1
                }
            }
            foreach span $row_fixed {
                if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                    set free 0
                    break
                }
            }
            if {$free} {
                break
            }
            set shift [expr {$shift > 0 ? -$shift : $site_width - $shift}]
            if {abs($shift) > 20 * $width} {
                error "no free place for the feed of [$gate getName]"
            }
        }
        set x $low
        $gate setLocation [expr {[$box xMin] + $shift}] [$box yMin]
    }
    $feed setOrient [$gate getOrient]
    $feed setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    $feed setPlacementStatus FIRM
}
detailed_placement
global_connect
check_placement -verbose

# Feed pins at their gates
foreach {gate feed} $gate_feeds {
    set clock_pin [[$gate findITerm CLK] getBBox]
    set feed_pin  [[$feed findITerm Y] getBBox]
    set gap [expr {max([$clock_pin xMin] - [$feed_pin xMax], [$feed_pin xMin] - [$clock_pin xMax], 0)}]
    if {$gap > $dbu || [[$gate getBBox] yMin] != [[$feed getBBox] yMin]} {
        error "feed [$feed getName] lies [expr {$gap / double($dbu)}] um from its gate"
    }
}

# ============================================================================
# Trunk check
# ============================================================================

set trunk_count 0
foreach port {clk hclk} {
    dict for {net registers} [trunk_nets $port] {
        incr trunk_count
        if {$registers > 0} {
            error "trunk net [$net getName] reaches $registers registers"
        }
    }
}

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set clock_buffers 0
set clock_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *_SL [$master getName]]} {
        incr clock_buffers
        set clock_area [expr {$clock_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set report_file $report_dir/4_cts.rpt
set report [open $report_file w]
puts $report "instances          [llength [$block getInsts]]"
puts $report "SLVT clock cells   $clock_buffers ([format %.1f $clock_area] um2), gates included"
puts $report "macro clock cells  [llength $macro_buffers]"
puts $report "trunk nets         $trunk_count"
foreach clock {clk hclk} {
    foreach scene {ss ff} {
        puts $report [format "mean latency %-4s %s %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
    }
}
puts $report "run time s         [expr {[clock seconds] - $start_time}]"
puts $report "\nbefore repair\n$tree_timing"
puts $report "after repair\n[timing_summary]"
close $report
foreach scene {ss ff} {
    report_clock_latency -scenes $scene                     >> $report_file
    report_clock_skew -scenes $scene                        >> $report_file
    report_clock_skew -hold -scenes $scene                  >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout   >> $report_file
report_checks -path_delay max -group_path_count 5 -format summary >> $report_file
report_checks -path_delay min -group_path_count 5 -format summary >> $report_file
puts [exec head -40 $report_file]

write_db $build_dir/4_cts.odb
