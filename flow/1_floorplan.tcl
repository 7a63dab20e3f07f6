# ============================================================================
# 1_floorplan.tcl
# Outline, macros, pins and taps of the fetch unit
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl

set start_time [clock seconds]

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops
# The flops are swapped before the outline is sized, so that the 52% counts
# the larger scan flops and their enable wiring.
puts "scan flops swapped: [swap_scan_flops scan_en]"

# ============================================================================
# Outline
# ============================================================================

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc area_by_kind {} {
    set cells 0.0
    set macros 0.0
    set taps 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } elseif {[$master getName] eq $::tap_master} {
            set taps [expr {$taps + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    return [list $cells $macros $taps]
}

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Indices of a macro by the generate labels in its name, such as g_way[2]
proc name_index {inst label} {
    set pattern [string map [list LABEL $label] {LABEL\\?\[([0-9]+)}]
    if {![regexp $pattern [$inst getName] -> index]} {
        error "macro [$inst getName] has no $label index"
    }
    return $index
}

proc macro_size {pattern} {
    set master [[lindex [find_macros $pattern] 0] getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ============================================================================
# Macro placement
# ============================================================================

# Data: ways 0 and 1 face ways 2 and 3 across two channels in each half's row.
# Loop: NLP pairs flank the F0 channel; tags face it from the east.
# Predictor: BTB and counter pairs face one channel in the south-east.
proc place_macros {core_x core_y} {
    foreach inst [find_macros *] {
        $inst setPlacementStatus PLACED
    }
    lassign [macro_size $::data_macros]    data_width data_height
    lassign [macro_size $::nlp_macros]     nlp_width nlp_height
    lassign [macro_size $::tag_macros]     tag_width tag_height
    lassign [macro_size $::btb_macros]     btb_width btb_height
    lassign [macro_size $::counter_macros] counter_width counter_height
    set channel $::data_channel_width
    set data_master [[lindex [find_macros $::data_macros] 0] getMaster]
    set address_y [expr {[[[$data_master findMTerm {addr_in[0]}] getBBox] yMin] / double($::dbu)}]

    set data_y [list $::data_south_margin [expr {$::data_south_margin + $data_height + $::data_row_gap}]]
    set facing {MY R0 MY R0}
    if {$::data_layout eq "halves"} {
        set data_x [list \
            $::fetch_band_width \
            [expr {$::fetch_band_width + $data_width + $channel}] \
            [expr {$::fetch_band_width + 2 * $data_width + $channel}] \
            [expr {$::fetch_band_width + 3 * $data_width + 2 * $channel}]]
        foreach inst [find_macros $::data_macros] {
            set way  [name_index $inst g_way]
            set half [name_index $inst g_half]
            set x [expr {$core_x + [lindex $data_x $way]}]
            set y [expr {$core_y + [lindex $data_y $half]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $facing $way]
        }
        set data_east [expr {$::fetch_band_width + 4 * $data_width + 2 * $channel}]
    } else {
        # Pairs: ways 0 and 1 face ways across the channel in the lower row,
        # ways 2 and 3 in the upper row, so that each bit of the way mux lies
        # in the one channel at the same height in each row.
        set data_x [list $::fetch_band_width [expr {$::fetch_band_width + $data_width + $channel}]]
        foreach inst [find_macros $::data_macros] {
            set way [name_index $inst g_way]
            set x [expr {$core_x + [lindex $data_x [expr {$way % 2}]]}]
            set y [expr {$core_y + [lindex $data_y [expr {$way / 2}]]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $facing $way]
        }
        set data_east [expr {$::fetch_band_width + 2 * $data_width + $channel}]
    }

    # The loop centre lies between the two rows of data address pins, which
    # sit near the top of each data macro.
    set loop_y [expr {([lindex $data_y 0] + [lindex $data_y 1]) / 2 + $address_y}]
    set nlp_x [list $data_east [expr {$data_east + $nlp_width + $::loop_channel_width}]]
    foreach inst [find_macros $::nlp_macros] {
        set way [name_index $inst g_way]
        set x [expr {$core_x + [lindex $nlp_x [expr {$way / 2}]]}]
        set y [expr {$core_y + $loop_y - $nlp_height * (1 - $way % 2)}]

        # The western pair stands level with the upper data row. The row gap
        # then runs on through the column to the loop channel, so that its
        # nets need not all climb over the NLP macros at one corner, where
        # the router was left with shorts.
        if {$way / 2 == 0} {
            set y [expr {$core_y + [lindex $data_y 1] + $nlp_height * ($way % 2)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [lindex {MY R0} [expr {$way / 2}]]
    }
    set loop_x [expr {$data_east + $nlp_width + $::loop_channel_width / 2}]

    set tag_x [expr {$data_east + 2 * $nlp_width + $::loop_channel_width + $::tag_logic_width}]
    foreach inst [find_macros $::tag_macros] {
        set pair [name_index $inst g_tag]
        set y [expr {$core_y + $loop_y - ($tag_height + $::macro_stack_gap) * (1 - $pair)}]
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $tag_x}] $y] -orientation R0
    }

    # Counters stand on the BTB stacks, on the same channel, so that the four
    # ways and the counter row all arrive beside the F3 check. The stacks hang
    # from the NLP columns, which leaves no sliver of rows between them.
    set btb_x [list $data_east [expr {$data_east + $btb_width + $::predictor_channel}]]
    set counter_x [list [expr {$data_east + $btb_width - $counter_width}] [lindex $btb_x 1]]
    set stack_step  [expr {$btb_height + $::macro_stack_gap}]
    set counter_y   [expr {$loop_y - $nlp_height - $counter_height}]
    set predictor_y [expr {$counter_y - 2 * $stack_step}]
    if {$predictor_y < $::predictor_south_margin} {
        error "predictor stacks reach [format %.2f $predictor_y] um, below the core"
    }
    foreach inst [find_macros $::btb_macros] {
        set way [name_index $inst g_way]
        set x [expr {$core_x + [lindex $btb_x [expr {$way / 2}]]}]
        set y [expr {$core_y + $predictor_y + $stack_step * ($way % 2)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [lindex {MY R0} [expr {$way / 2}]]
    }
    foreach inst [find_macros $::counter_macros] {
        set bank [name_index $inst g_bank]
        set x [expr {$core_x + [lindex $counter_x $bank]}]
        set y [expr {$core_y + $counter_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex {MY R0} $bank]
    }

    return [dict create data_east $data_east loop_x $loop_x loop_y $loop_y \
        tag_south [expr {$loop_y - $tag_height - $::macro_stack_gap}] tag_north [expr {$loop_y + $tag_height}]]
}

# ============================================================================
# Core size, macros and taps
# ============================================================================

# Taps are counted by a first trial on the estimated outline; the outline is
# then sized again with their measured area.
lassign [area_by_kind] cell_area macro_area
set tap_area 0.0
foreach trial {estimate final} {
    set core_side [snap [expr {sqrt(($cell_area + $macro_area + $tap_area) / $core_utilization)}] $row_height]
    if {$released_core_side ne ""} {
        set core_side $released_core_side
    }
    set die_side  [expr {$core_side + 2 * $core_margin}]
    initialize_floorplan -site $site \
        -die_area  [list 0 0 $die_side $die_side] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set regions [place_macros $core_margin $core_margin]
    tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    lassign [area_by_kind] cell_area macro_area tap_area
    if {$trial eq "estimate"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $tap_master} {
                odb::dbInst_destroy $inst
            }
        }
    }
}
foreach inst [find_macros *] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

set core_low     $core_margin
set core_high    [expr {$core_margin + $core_side}]
set data_east    [expr {$core_margin + [dict get $regions data_east]}]
set loop_x       [expr {$core_margin + [dict get $regions loop_x]}]
set loop_y       [expr {$core_margin + [dict get $regions loop_y]}]
set tag_south    [expr {$core_margin + [dict get $regions tag_south]}]
set tag_north    [expr {$core_margin + [dict get $regions tag_north]}]

# A grade in the released block's place takes each pin's layer and box from
# the file; every port must have exactly one line.
proc place_released_pins {path} {
    set block [ord::get_db_block]
    set tech  [[$block getDataBase] getTech]
    set placed {}
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        lassign $line name layer_name x_low y_low x_high y_high
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL" || [dict exists $placed $name]} {
            error "released pins: no port or layer, or a second line, for '$line'"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
        dict set placed $name 1
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {![dict exists $placed [$bterm getName]]} {
            error "released pins: port [$bterm getName] has no line"
        }
    }
    return [dict size $placed]
}

if {$released_pins ne ""} {
    puts "released pins placed: [place_released_pins $released_pins]"
} else {
    # Clock pin straight above the root gates in the loop channel
    place_pin -pin_name clk -layer $clock_pin_layer -location [list $loop_x $die_side] -force_to_die_boundary

    set_io_pin_constraint -pin_names [get_ports dec_*]   -region left:$core_low-$core_high
    set_io_pin_constraint -pin_names [get_ports bru_*]   -region bottom:$data_east-$core_high
    set_io_pin_constraint -pin_names [get_ports itlb_*]  -region right:$tag_south-$tag_north
    set_io_pin_constraint -pin_names [get_ports rfl_*]   -region right:$core_low-$core_high
    set_io_pin_constraint -pin_names [get_ports ahb_*]   -region top:$core_low-$data_east
    set_io_pin_constraint -pin_names [get_ports {scan_* rst_n hclk hresetn}] -region top:$core_low-$core_high
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# ============================================================================
# Reports
# ============================================================================

set core_area [expr {$core_side * $core_side}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set report [open $report_dir/1_floorplan.rpt w]
foreach {label value} [list \
        "die side um"         [format %.3f $die_side] \
        "core side um"        [format %.3f $core_side] \
        "cell area um2"       [format %.1f $cell_area] \
        "macro area um2"      [format %.1f $macro_area] \
        "tap area um2"        [format %.1f $tap_area] \
        "utilization pct"     [format %.2f $utilization] \
        "loop centre um"      [format "%.2f %.2f" $loop_x $loop_y] \
        "run time s"          [expr {[clock seconds] - $start_time}]] {
    puts $report [format "%-20s %s" $label $value]
}
foreach inst [find_macros *] {
    set box [$inst getBBox]
    puts $report [format "%-60s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $report_dir/1_floorplan.rpt]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
