# ============================================================================
# cell_breakdown.tcl
# Placed cells by the step that made them
# ============================================================================

source [file dirname [info script]]/check_session.tcl

set check_name cell_breakdown
set limit_text unclassified=0

set database        $::env(CHECK_DATABASE)
set netlist         $::env(CHECK_NETLIST)
set stage_databases $::env(CHECK_STAGE_DATABASES)
set start_database  [expr {[info exists ::env(CHECK_START_DATABASE)] ? $::env(CHECK_START_DATABASE) : ""}]

if {$netlist eq "" || ![file readable $netlist]} {
    cannot_run $check_name $limit_text "no synthesized netlist (given: '$netlist')"
}
if {$database eq "" || ![file readable $database]} {
    cannot_run $check_name $limit_text "no routed database (given: '$database')"
}
if {[llength $stage_databases] == 0} {
    cannot_run $check_name $limit_text "no stage databases given"
}
foreach stage_database $stage_databases {
    if {![file readable $stage_database]} {
        cannot_run $check_name $limit_text "stage database $stage_database is missing"
    }
}
if {$start_database ne "" && ![file readable $start_database]} {
    cannot_run $check_name $limit_text "ECO start database $start_database is missing"
}

set report [open $work_dir/cell_breakdown.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "database: $database"
say "netlist: $netlist"
say "stages: $stage_databases"

# ============================================================================
# Synthesized netlist
# ============================================================================

# Instance lines of the netlist are "MASTER NAME (" with escaped names. The
# database keeps the names with their brackets escaped, so backslashes are
# dropped on both sides before names are compared.
set synthesized [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name]
        && $master ni {module macromodule}} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $channel
if {[dict size $synthesized] == 0} {
    cannot_run $check_name $limit_text "no cell instances found in $netlist"
}
say "synthesized instances: [dict size $synthesized]"

# ============================================================================
# Stage databases
# ============================================================================

# Each cell is dated by the first stage database that holds it. Timing repair
# after the tree names its buffers as the timing-driven placer does, so only
# the placement database tells the two apart. Setup repair at placement can
# also mend a hold miss, so a hold buffer there is no sign of a later stage.
set first_stage [dict create]
set stage_names {}
foreach stage_database $stage_databases {
    set stage [regsub {^[0-9]+_} [file rootname [file tail $stage_database]] {}]
    lappend stage_names $stage
    if {[catch {read_db $stage_database} fault]} {
        cannot_run $check_name $limit_text "cannot read $stage_database: $fault"
    }
    set later_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
        if {[regexp {^(clkbuf_|input[0-9]+$|output[0-9]+$)} $name]} {
            incr later_cells
        }
    }
    ord::clear
    if {[llength $stage_names] == 1 && $later_cells > 0} {
        cannot_run $check_name $limit_text "$stage_database holds $later_cells cells of the tree stage or\
            later, so it cannot be the placement database that comes first"
    }
}
set placement_stage [lindex $stage_names 0]
lappend stage_names routed

# After an ECO, the cells that its start lacks are the ECO's: its patch, new
# flops and the repair of the changed nets.
set start_names [dict create]
if {$start_database ne ""} {
    if {[catch {read_db $start_database} fault]} {
        cannot_run $check_name $limit_text "cannot read $start_database: $fault"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        dict set start_names [string map {\\ {}} [$inst getName]] 1
    }
    ord::clear
    lappend stage_names patch
}

if {[catch {read_db $database} fault]} {
    cannot_run $check_name $limit_text "cannot read $database: $fault"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Classification
# ============================================================================

#                kind              label
set kinds       {synthesized       "synthesized logic"
                 clock_gate        "clock gates (synthesized)"
                 clock_tree        "clock tree buffers"
                 port_buffer       "port buffers"
                 placement_repair  "timing-driven placement buffers"
                 design_repair     "design repair (slew, load, fanout)"
                 setup_repair      "setup repair"
                 hold_repair       "hold repair"
                 tie               "tie cells"
                 spare             "spare cells and their ties"
                 scan              "scan stitching"
                 eco               "ECO patch and its repair"
                 unclassified      "unclassified"}

# Names that the flow's own clock stage gives its buffers
set clock_stage_names {*_root_buffer *_free_buffer *_feed_buffer *_clock_buffer}

# Names of the cells that the repair steps and the scan stitching add
#                  pattern                                               kind
set added_names   {{^(input|output)[0-9]+$}                               port_buffer
                   {^[a-z_0-9]+_pin_buffer$}                              port_buffer
                   {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$}   design_repair
                   {^(remap|split)[0-9]+$}                                setup_repair
                   {^hold[0-9]+$}                                         hold_repair
                   {^scan_out_[0-9]+_buffer$}                             scan}

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# New cells share one counter. At placement the placer buffers first, design
# repair follows and setup repair comes last, so a rebuffer cell of that
# stage numbered below the first design repair cell is the placer's. Setup
# repair can end with a few design repair cells of its own, so the last
# design repair cell marks nothing.
set placement_design_first 0
dict for {name stage} $first_stage {
    if {$stage eq $placement_stage
        && [regexp {^(?:load_slew|max_cap|max_length|wire|fanout)([0-9]+)$} $name -> number]} {
        if {$placement_design_first == 0 || $number < $placement_design_first} {
            set placement_design_first $number
        }
    }
}
if {$placement_design_first == 0} {
    cannot_run $check_name $limit_text "no design repair cell at placement, so the placer's buffers cannot be told apart"
}

proc classify {inst name master_name} {
    if {[string match spare_* $name]} {
        return spare
    }
    if {[dict size $::start_names] && ![dict exists $::start_names $name]} {
        return eco
    }
    set type [[$inst getMaster] getType]
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        return tie
    }
    if {[dict exists $::synthesized $name]} {
        return [expr {[string match ICG* $master_name] ? "clock_gate" : "synthesized"}]
    }
    foreach pattern $::clock_stage_names {
        if {[string match $pattern $name]} {
            return clock_tree
        }
    }
    # The tree builder and setup repair both name their copies clone_, and
    # only the tree's copies drive clock nets.
    if {[regexp {^(clkbuf|clkload)_} $name] || ([string match clone_* $name] && [drives_clock $inst])} {
        return clock_tree
    }
    if {[string match clone_* $name]} {
        return setup_repair
    }
    if {[regexp {^rebuffer([0-9]+)$} $name -> number]} {
        set stage [expr {[dict exists $::first_stage $name] ? [dict get $::first_stage $name] : ""}]
        if {$stage eq $::placement_stage && $number < $::placement_design_first} {
            return placement_repair
        }
        return setup_repair
    }
    foreach {pattern kind} $::added_names {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return unclassified
}

set count  [dict create]
set area   [dict create]
set staged [dict create]
set kind_of [dict create]
set apart  [dict create macro 0 tap 0 fill 0 decap 0]
set apart_area [dict create macro 0.0 tap 0.0 fill 0.0 decap 0.0]
set unplaced {}
set unclassified {}
set placed 0
set placed_area 0.0
set final_insts [dict create]
foreach {kind label} $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
}

foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    set name        [string map {\\ {}} [$inst getName]]
    set cell_area   [master_area $master]
    dict set final_insts $name $inst
    switch -- [$master getType] {
        BLOCK        { set group macro }
        CORE_WELLTAP { set group tap }
        CORE_SPACER  { set group [expr {[string match DECAP* $master_name] ? "decap" : "fill"}] }
        default      { set group "" }
    }
    if {$group ne ""} {
        dict incr apart $group
        dict set apart_area $group [expr {[dict get $apart_area $group] + $cell_area}]
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced $name
        continue
    }
    set kind [classify $inst $name $master_name]
    if {$kind eq "unclassified"} {
        lappend unclassified "$name ($master_name)"
    }
    dict set kind_of $inst $kind
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "routed"}]
    if {[dict exists $synthesized $name]} {
        set stage synthesis
    }
    if {$kind eq "eco"} {
        set stage patch
    }
    dict incr staged "$kind $stage"
    incr placed
    set placed_area [expr {$placed_area + $cell_area}]
}

# ============================================================================
# Breakdown
# ============================================================================

say ""
say "Placed standard cells by kind (fill, decap, taps and macros apart)"
say [format "  %-36s %8s %6s %10s %6s" kind cells share "area um2" share]
foreach {kind label} $kinds {
    set cells [dict get $count $kind]
    set cell_area [dict get $area $kind]
    say [format "  %-36s %8d %5.1f%% %10.1f %5.1f%%" $label $cells \
        [expr {100.0 * $cells / max($placed, 1)}] $cell_area [expr {100.0 * $cell_area / max($placed_area, 1e-9)}]]
}
say [format "  %-36s %8d %6s %10.1f" "placed standard cells" $placed "" $placed_area]
foreach group {macro tap fill decap} {
    say [format "  %-36s %8d %6s %10.1f" "$group (apart)" [dict get $apart $group] "" [dict get $apart_area $group]]
}

say ""
say "Cells by kind and the stage that first holds them"
set header [format "  %-18s %10s" kind synthesis]
foreach stage $stage_names {
    append header [format " %8s" $stage]
}
say $header
foreach {kind label} $kinds {
    if {[dict get $count $kind] == 0} {
        continue
    }
    set line [format "  %-18s %10d" $kind [expr {[dict exists $staged "$kind synthesis"] ? [dict get $staged "$kind synthesis"] : 0}]]
    foreach stage $stage_names {
        set key "$kind $stage"
        append line [format " %8d" [expr {[dict exists $staged $key] ? [dict get $staged $key] : 0}]]
    }
    say $line
}

# ============================================================================
# Synthesized cells changed by the layout
# ============================================================================

# The flow rebuilds every plain flop as the scan flop of the same drive and
# threshold, which is counted apart from the repairs' resizing.
set changes [dict create kept 0 scan_swap 0 threshold 0 size 0 function 0 removed 0]
set removed_masters [dict create]
dict for {name master_name} $synthesized {
    if {![dict exists $final_insts $name]} {
        dict incr changes removed
        regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name {} function
        dict incr removed_masters $function
        continue
    }
    set final [[[dict get $final_insts $name] getMaster] getName]
    set expected [regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_}]
    set expected_base [regsub {_ASAP7_75t_[A-Z]+$} $expected {}]
    set final_base    [regsub {_ASAP7_75t_[A-Z]+$} $final {}]
    set expected_function [regsub {x[0-9p]+[a-z]*$} $expected_base {}]
    set final_function    [regsub {x[0-9p]+[a-z]*$} $final_base {}]
    if {$final eq $master_name} {
        dict incr changes kept
    } elseif {$final eq $expected} {
        dict incr changes scan_swap
    } elseif {$final_base eq $expected_base} {
        dict incr changes threshold
    } elseif {$final_function eq $expected_function} {
        dict incr changes size
    } else {
        dict incr changes function
    }
}

# A netlist of another run shares the generated names of the logic but not
# its cells, which shows as cells whose family changed.
set matched [expr {[dict size $synthesized] - [dict get $changes removed]}]
if {$matched == 0 || [dict get $changes function] > 0.01 * $matched} {
    cannot_run $check_name $limit_text "[dict get $changes function] of $matched synthesized names hold\
        cells of another family in $database, so $netlist is not its netlist"
}

say ""
say "Synthesized instances in the routed database"
say [format "  %-44s %7d" "unchanged" [dict get $changes kept]]
say [format "  %-44s %7d" "swapped to the scan flop only" [dict get $changes scan_swap]]
say [format "  %-44s %7d" "other threshold, same size" [dict get $changes threshold]]
say [format "  %-44s %7d" "resized (threshold may differ too)" [dict get $changes size]]
say [format "  %-44s %7d" "other cell family" [dict get $changes function]]
say [format "  %-44s %7d" "removed" [dict get $changes removed]]
set removed_list [lrange [lsort -stride 2 -index 1 -integer -decreasing $removed_masters] 0 11]
say "  removed by cell: [join [lmap {function cells} $removed_list {string cat $function " " $cells}] {, }]"

# ============================================================================
# What the added cells drive
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc added_buffer {inst} {
    return [expr {[dict exists $::kind_of $inst] && [dict get $::kind_of $inst] ni {synthesized clock_gate}
                  && [is_buffer $inst]}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc port_label {bterm} {
    return "port [regsub {\[[0-9]+\]$} [$bterm getName] {[*]}]"
}

# Registers and macros by name without indices, ports by bus
proc named_label {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z_]+$} $name {} name
    return $name
}

proc module_of {inst} {
    return [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
}

# Unnamed logic is known by the nearest register, macro or port that it
# reaches, forward or backward, within a bounded search.
set reach_cache [dict create]
proc logic_reach {inst direction} {
    set key "$inst $direction"
    if {[dict exists $::reach_cache $key]} {
        return [dict get $::reach_cache $key]
    }
    set result "logic"
    set pending [list $inst]
    set seen [dict create $inst 1]
    set visits 0
    while {[llength $pending] && $visits < 64} {
        set pending [lassign $pending current]
        incr visits
        set nets [expr {$direction eq "to" ? [output_nets $current] : [input_nets $current]}]
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                set result "logic $direction [port_label $bterm]"
                break
            }
            foreach iterm [$net getITerms] {
                if {$direction eq "to" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set next [$iterm getInst]
                if {[dict exists $seen $next]} {
                    continue
                }
                dict set seen $next 1
                if {[[$next getMaster] isBlock]} {
                    set result "logic $direction macro [[$next getMaster] getName]"
                    break
                }
                if {[is_register $next]} {
                    set result "logic $direction [module_of $next]"
                    break
                }
                lappend pending $next
            }
            if {$result ne "logic"} {
                break
            }
        }
        if {$result ne "logic"} {
            break
        }
    }
    dict set ::reach_cache $key $result
    return $result
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_label {inst} {
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        return [named_label $inst]
    }
    return [logic_reach $inst from]
}

proc end_label {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [port_label $pin]
    }
    set inst   [$pin getInst]
    set master [$inst getMaster]
    set name   [regsub {\[[0-9]+\]$} [[$pin getMTerm] getName] {}]
    if {[$master isBlock]} {
        return "macro [$master getName] $name"
    }
    if {[is_register $inst]} {
        return "register $name in [module_of $inst]"
    }
    return [logic_reach $inst to]
}

# Driver of the buffer chain that holds this cell, above every added buffer
proc root_driver {inst} {
    set net [input_net $inst]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [port_label $bterm] $net $bterm]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list "undriven" $net NULL]
        }
        if {![added_buffer [$driver getInst]]} {
            return [list [driver_label [$driver getInst]] $net $driver]
        }
        set net [input_net [$driver getInst]]
    }
    return [list "undriven" $net NULL]
}

# Pins that the chain below a net ends at, past every added buffer
proc end_pins {net} {
    set ends {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[added_buffer [$iterm getInst]]} {
                lappend pending {*}[output_nets [$iterm getInst]]
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

# Largest side of the box round a driver and its end pins, in um
proc span {driver ends} {
    set boxes [lmap pin [concat [list $driver] $ends] {
        if {$pin eq "NULL"} continue
        $pin getBBox
    }]
    if {![llength $boxes]} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {max($width, $height) / double($::dbu)}]
}

proc top_entries {counts limit} {
    return [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $limit - 1}]]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Thresholds for a driver net of high fanout or of long reach
set wide_fanout 32
set long_span   60.0

# For each kind: the drivers above its chains by the number of its cells
# under them, the fanout and reach of their nets, and its cells by the end
# pins that most of their loads lead to.
set traced_kinds {placement_repair hold_repair setup_repair design_repair port_buffer clock_tree}
foreach kind $traced_kinds {
    set roots      [dict create]
    set root_cells [dict create]
    set root_pins  [dict create]
    set root_labels [dict create]
    set end_sets   [dict create]
    set ends       [dict create]
    set pin_kinds  [dict create]
    set non_buffers 0
    dict for {inst inst_kind} $kind_of {
        if {$inst_kind ne $kind} {
            continue
        }
        if {![is_buffer $inst]} {
            incr non_buffers
            continue
        }
        lassign [root_driver $inst] label net driver
        dict incr roots $label
        dict incr root_cells $net
        dict set root_pins $net $driver
        dict set root_labels $net "$label, net [$net getName]"
        set below [dict create]
        set pins_below [dict create]
        foreach pin [end_pins [lindex [output_nets $inst] 0]] {
            set end_name [end_label $pin]
            dict incr below $end_name
            dict lappend pins_below $end_name $pin
        }
        if {[dict size $below]} {
            set end [lindex [top_entries $below 1] 0]
            set pin_kind [regsub {^logic .*$} [regsub { in \S+$} $end {}] logic]
            dict incr ends $end
            dict incr pin_kinds $pin_kind
            foreach pin [dict get $pins_below $end] {
                dict set end_sets $pin_kind $pin 1
            }
        }
    }
    if {[dict size $roots] == 0} {
        continue
    }

    set fanouts {}
    set spans {}
    set wide_cells 0
    set long_cells 0
    set largest {}
    dict for {net cells} $root_cells {
        set pins [end_pins $net]
        set reach [span [dict get $root_pins $net] $pins]
        lappend fanouts [llength $pins]
        lappend spans $reach
        lappend largest [list $cells [dict get $root_labels $net] [llength $pins] $reach]
        if {[llength $pins] >= $wide_fanout} {
            incr wide_cells $cells
        } elseif {$reach >= $long_span} {
            incr long_cells $cells
        }
    }
    say ""
    say "[dict get $kinds $kind]: [dict get $count $kind] cells under [dict size $root_cells] driver nets"
    say [format "  end pins per driver net: median %d, largest %d; reach: median %.1f um, largest %.1f um" \
        [median $fanouts] [tcl::mathfunc::max {*}$fanouts] [median $spans] [tcl::mathfunc::max {*}$spans]]
    set other_cells [expr {[dict get $count $kind] - $non_buffers - $wide_cells - $long_cells}]
    say "  cells under nets of $wide_fanout or more end pins: $wide_cells, under other nets reaching\
         $long_span um or more: $long_cells, under the rest: $other_cells"
    if {$non_buffers > 0} {
        say "  cells other than buffers and inverters: $non_buffers"
    }
    say "  drivers by cells under them"
    foreach {label cells} [top_entries $roots 8] {
        say [format "    %6d  %s" $cells $label]
    }
    say "  largest driver nets: cells, end pins, reach"
    foreach entry [lrange [lsort -integer -decreasing -index 0 $largest] 0 4] {
        lassign $entry cells label pins reach
        say [format "    %6d %6d %6.1f um  %s" $cells $pins $reach $label]
    }
    say "  cells by the end pins that most of their loads lead to"
    foreach {label cells} [top_entries $pin_kinds 6] {
        say [format "    %6d  on %5d pins: %s" $cells [dict size [dict get $end_sets $label]] $label]
    }
    say "  of which by module"
    foreach {label cells} [top_entries $ends 8] {
        say [format "    %6d  %s" $cells $label]
    }
}

# ============================================================================
# Result
# ============================================================================

say ""
if {[llength $unplaced]} {
    say "unplaced cells: [llength $unplaced], such as [lrange $unplaced 0 4]"
}
if {[llength $unclassified]} {
    say "unclassified cells: [llength $unclassified], such as [lrange $unclassified 0 4]"
}
close $report
check_result $check_name [expr {[llength $unclassified] + [llength $unplaced] == 0}] \
    [expr {[llength $unclassified] + [llength $unplaced]}] $limit_text
