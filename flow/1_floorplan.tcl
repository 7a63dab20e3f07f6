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

# Tall: the array of section 6 with the NLP and tag columns east of it, and
# the BTB and counter pairs in a row of their own on the south or north edge,
# with the array against the other edge.
proc place_macros_tall {core_x core_y core_height} {
    # The estimate's places would overlap the final ones.
    foreach inst [find_macros *] {
        $inst setPlacementStatus NONE
    }
    lassign [macro_size $::data_macros]    data_width data_height
    lassign [macro_size $::nlp_macros]     nlp_width nlp_height
    lassign [macro_size $::tag_macros]     tag_width tag_height
    lassign [macro_size $::btb_macros]     btb_width btb_height
    lassign [macro_size $::counter_macros] counter_width counter_height
    set channel $::data_channel_width
    set data_master [[lindex [find_macros $::data_macros] 0] getMaster]
    set address_y [expr {[[[$data_master findMTerm {addr_in[0]}] getBBox] yMin] / double($::dbu)}]

    set stack_step [expr {$btb_height + $::macro_stack_gap}]
    set stack_height [expr {$stack_step + $btb_height}]
    # Edges that hang from the north stand on a row boundary.
    set row $::row_height
    if {$::predictor_side eq "south"} {
        set upper_y [expr {floor(($core_height - $::data_north_margin - $data_height) / $row + 1e-6) * $row}]
        set lower_y [expr {$upper_y - $::data_row_gap - $data_height}]
        set btb_y     $::predictor_edge_margin
        set counter_y $::predictor_edge_margin
    } else {
        set lower_y $::data_south_margin
        set upper_y [expr {$lower_y + $data_height + $::data_row_gap}]
        set btb_y     [expr {floor(($core_height - $::predictor_edge_margin - $stack_height) / $row + 1e-6) * $row}]
        set counter_y [expr {floor(($core_height - $::predictor_edge_margin - $counter_height) / $row + 1e-6) * $row}]
    }
    set data_y [list $lower_y $upper_y]
    set data_x [list \
        $::fetch_band_width \
        [expr {$::fetch_band_width + $data_width + $channel}] \
        [expr {$::fetch_band_width + 2 * $data_width + $channel}] \
        [expr {$::fetch_band_width + 3 * $data_width + 2 * $channel}]]
    foreach inst [find_macros $::data_macros] {
        set way  [name_index $inst g_way]
        set half [name_index $inst g_half]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_x + [lindex $data_x $way]}] [expr {$core_y + [lindex $data_y $half]}]] \
            -orientation [lindex {MY R0 MY R0} $way]
    }
    set data_east [expr {$::fetch_band_width + 4 * $data_width + 2 * $channel}]

    # NLP columns as in the block, around the midpoint of the two rows of
    # data address pins
    set loop_y [expr {([lindex $data_y 0] + [lindex $data_y 1]) / 2 + $address_y}]
    set nlp_x [list $data_east [expr {$data_east + $nlp_width + $::loop_channel_width}]]
    foreach inst [find_macros $::nlp_macros] {
        set way [name_index $inst g_way]
        set y [expr {$loop_y - $nlp_height * (1 - $way % 2)}]
        if {$way / 2 == 0} {
            set y [expr {[lindex $data_y 1] + $nlp_height * ($way % 2)}]
        }
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_x + [lindex $nlp_x [expr {$way / 2}]]}] [expr {$core_y + $y}]] \
            -orientation [lindex {MY R0} [expr {$way / 2}]]
    }
    set loop_x [expr {$data_east + $nlp_width + $::loop_channel_width / 2}]

    # The tags hang from the eastern NLP column, their pins facing the strip
    # beside the array's east edge, and the I-TLB pins east of them.
    set tag_x [expr {$data_east + $::tag_logic_width}]
    set tag_top [expr {$loop_y - $nlp_height - $::macro_stack_gap}]
    foreach inst [find_macros $::tag_macros] {
        set pair [name_index $inst g_tag]
        set y [expr {$tag_top - $tag_height - ($tag_height + $::macro_stack_gap) * (1 - $pair)}]
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $tag_x}] [expr {$core_y + $y}]] \
            -orientation R0
    }

    # BTB stacks face one channel in line with the tag strip; the counter
    # pair faces a channel of its own west of them, back to back with the
    # western stack.
    set btb_x [list [expr {$tag_x - $::predictor_channel - $btb_width}] $tag_x]
    set counter_east [expr {[lindex $btb_x 0] - $counter_width}]
    set counter_x [list [expr {$counter_east - $::counter_channel - $counter_width}] $counter_east]
    foreach inst [find_macros $::btb_macros] {
        set way [name_index $inst g_way]
        set y [expr {$btb_y + $stack_step * ($way % 2)}]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_x + [lindex $btb_x [expr {$way / 2}]]}] [expr {$core_y + $y}]] \
            -orientation [lindex {MY R0} [expr {$way / 2}]]
    }
    foreach inst [find_macros $::counter_macros] {
        set bank [name_index $inst g_bank]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_x + [lindex $counter_x $bank]}] [expr {$core_y + $counter_y}]] \
            -orientation [lindex {MY R0} $bank]
    }

    if {$btb_y + $stack_height + 2 * $::macro_halo > $lower_y && $btb_y < $upper_y + $data_height + 2 * $::macro_halo} {
        error "predictor row at [format %.2f $btb_y] um reaches into the data array"
    }
    return [dict create data_east $data_east loop_x $loop_x loop_y $loop_y \
        tag_south [expr {$tag_top - 2 * $tag_height - $::macro_stack_gap}] tag_north $tag_top]
}

# ============================================================================
# Core size, macros and taps
# ============================================================================

# Taps are counted by a first trial on the estimated outline; the outline is
# then sized again with their measured area.
lassign [area_by_kind] cell_area macro_area
set tap_area 0.0
foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} {
        set site_width [expr {[$row_site getWidth] / double($dbu)}]
    }
}
foreach trial {estimate final} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
    set core_side [snap [expr {sqrt($core_area)}] $row_height]
    set core_width  $core_side
    set core_height $core_side
    if {$released_core_side ne ""} {
        set core_side   $released_core_side
        set core_width  $released_core_side
        set core_height $released_core_side
    } elseif {$released_core_size ne ""} {
        lassign $released_core_size core_width core_height
    } elseif {$die_aspect ne ""} {
        # Die height over width a with margin m on each side:
        # height = a * width + 2m(a - 1), and width * height = core area
        set shift [expr {2 * $core_margin * ($die_aspect - 1)}]
        set width [expr {(sqrt($shift ** 2 + 4 * $die_aspect * $core_area) - $shift) / (2 * $die_aspect)}]
        set core_width  [snap $width $site_width]
        set core_height [snap [expr {$die_aspect * ($core_width + 2 * $core_margin) - 2 * $core_margin}] $row_height]
    }
    set die_width  [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site $site \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    if {$macro_layout eq "tall"} {
        set regions [place_macros_tall $core_margin $core_margin $core_height]
    } else {
        set regions [place_macros $core_margin $core_margin]
    }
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
set die_side     [expr {$core_side + 2 * $core_margin}]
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

# A layout on a new outline keeps each released pin's edge, order, layer and
# size. A pin moves along its edge in proportion to the edge's length, onto
# the first free track of its layer at least two tracks past its neighbour;
# clk moves above the loop centre.
proc place_scaled_pins {path loop_x} {
    set block [ord::get_db_block]
    set tech  [[$block getDataBase] getTech]
    set die   [$block getDieArea]
    set pins  {}
    set released_width  0
    set released_height 0
    set channel [open $path r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        lappend pins $line
        set released_width  [expr {max($released_width, [lindex $line 4])}]
        set released_height [expr {max($released_height, [lindex $line 5])}]
    }
    close $channel

    # Edge and place along it, in the released outline
    set edges {west {} east {} south {} north {}}
    foreach line $pins {
        lassign $line name layer_name x_low y_low x_high y_high
        if {$x_low == 0} {
            set edge west
        } elseif {$x_high == $released_width} {
            set edge east
        } elseif {$y_low == 0} {
            set edge south
        } elseif {$y_high == $released_height} {
            set edge north
        } else {
            error "scaled pins: $name does not touch the released outline"
        }
        if {$edge in {west east}} {
            set along [expr {($y_low + $y_high) / 2.0 / $released_height * [$die dy]}]
        } else {
            set along [expr {($x_low + $x_high) / 2.0 / $released_width * [$die dx]}]
        }
        if {[dict exists $::scaled_pin_shift $edge]} {
            set along [expr {$along + [dict get $::scaled_pin_shift $edge] * [$block getDbUnitsPerMicron]}]
        }
        if {$name eq "clk"} {
            set along [expr {$loop_x * [$block getDbUnitsPerMicron]}]
        }
        dict lappend edges $edge [list [expr {$edge in {west east} ? ($y_low + $y_high) / 2.0 : ($x_low + $x_high) / 2.0}] \
            $along $name $layer_name [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    }

    set placed 0
    dict for {edge list} $edges {
        set last ""
        foreach entry [lsort -real -index 0 $list] {
            lassign $entry released along name layer_name width height
            set layer [$tech findLayer $layer_name]
            set grid  [$block findTrackGrid $layer]
            set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
            set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            set lowest [expr {$last eq "" ? 0 : $last + 2 * $pitch}]
            set centre ""
            foreach track $tracks {
                if {$track >= $lowest && ($track >= $along - $pitch / 2.0 || $centre eq "")} {
                    set centre $track
                    if {$track >= $along - $pitch / 2.0} {
                        break
                    }
                }
            }
            set half_width  [expr {$width / 2}]
            set half_height [expr {$height / 2}]
            switch $edge {
                west  {set box [list 0 [expr {$centre - $half_height}] $width [expr {$centre + $half_height}]]}
                east  {set box [list [expr {[$die xMax] - $width}] [expr {$centre - $half_height}] [$die xMax] [expr {$centre + $half_height}]]}
                south {set box [list [expr {$centre - $half_width}] 0 [expr {$centre + $half_width}] $height]}
                north {set box [list [expr {$centre - $half_width}] [expr {[$die yMax] - $height}] [expr {$centre + $half_width}] [$die yMax]]}
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || $centre eq ""} {
                error "scaled pins: no port or no track for $name"
            }
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            odb::dbBox_create [odb::dbBPin_create $bterm] $layer {*}$box
            set last $centre
            incr placed
        }
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "scaled pins: $placed of [llength [$block getBTerms]] ports placed"
    }
    return $placed
}

if {$released_pins ne ""} {
    puts "released pins placed: [place_released_pins $released_pins]"
} elseif {$scaled_pins ne ""} {
    puts "scaled pins placed: [place_scaled_pins $scaled_pins $loop_x]"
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

set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set report [open $report_dir/1_floorplan.rpt w]
set outline [list "die side um" [format %.3f $die_side] "core side um" [format %.3f $core_side]]
if {$core_width != $core_height} {
    set outline [list \
        "die size um"   [format "%.3f %.3f" $die_width $die_height] \
        "core size um"  [format "%.3f %.3f" $core_width $core_height] \
        "die aspect"    [format %.4f [expr {$die_height / $die_width}]] \
        "die area um2"  [format %.1f [expr {$die_width * $die_height}]]]
}
foreach {label value} [list {*}$outline \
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
