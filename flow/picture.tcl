# ============================================================================
# picture.tcl
# Layout picture with the units in colour
# ============================================================================

# Highlights need the GUI, so this runs as
#   QT_QPA_PLATFORM=offscreen openroad -gui flow/picture.tcl
# with PICTURE_DEF, PICTURE_FILE (an absolute path) and PICTURE_WIDTH set.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x256 fakeram7_128x64 fakeram7_256x32} {
    read_lef $lef_dir/$lef.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# With PICTURE_START_DEF set, the picture shows the cells that an ECO added to
# that start, and only the part of the die that holds them.
if {[info exists ::env(PICTURE_START_DEF)]} {
    set start_names [dict create]
    set channel [open $::env(PICTURE_START_DEF)]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set start_names $name 1
        }
    }
    close $channel
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_names $name] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
            lappend added $inst
        }
    }
    if {![llength $added]} {
        error "no cell of [$::env(PICTURE_DEF)] is missing from the start"
    }
    set x_min 1e9
    set y_min 1e9
    set x_max 0
    set y_max 0
    foreach inst $added {
        select -type Inst -name [$inst getName] -highlight 1
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
        set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
        set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
        set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    }
    gui::clear_selections
    set margin 10
    set area [list [expr {max(0, $x_min - $margin)}] [expr {max(0, $y_min - $margin)}] \
                   [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    puts "added cells: [llength $added], shown area: $area"
    save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_FILE)
    exit
}

# With PICTURE_NETS set (a file of net names), the picture shows those nets
# and the cells on them, and only the part of the die that holds them.
if {[info exists ::env(PICTURE_NETS)]} {
    set channel [open $::env(PICTURE_NETS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set x_min 1e9
    set y_min 1e9
    set x_max 0
    set y_max 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        select -type Net -name $name -highlight 0
        foreach iterm [$net getITerms] {
            select -type Inst -name [[$iterm getInst] getName] -highlight 1
            set box [[$iterm getInst] getBBox]
            set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
            set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
            set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
            set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
        }
    }
    if {$x_max == 0} {
        error "none of the nets in $::env(PICTURE_NETS) is in [$::env(PICTURE_DEF)]"
    }
    gui::clear_selections
    set margin 2
    set area [list [expr {max(0, $x_min - $margin)}] [expr {max(0, $y_min - $margin)}] \
                   [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    puts "shown area: $area"
    save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_FILE)
    exit
}

# Units by region and spare cells, one highlight colour each
set regions {
    0 {u_instruction_queue* u_predecode*}
    1 {u_icache*}
    2 {u_next_select* u_next_line_predictor*}
    3 {u_address_check* u_fetch_target_queue* u_btb* u_direction_counters* u_return_stack*}
    4 {u_ahb_registers* u_*sync* u_*reset*}
    5 {spare_*}
}
foreach {group patterns} $regions {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_FILE)
exit
