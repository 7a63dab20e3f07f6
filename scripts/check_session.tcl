# ============================================================================
# check_session.tcl
# Database, corners and clock network for check scripts
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set library_dir   $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
if {[info exists ::env(IFU_BASE)] && $::env(IFU_BASE) eq "wide"} {
    set macro_masters {fakeram7_256x256 fakeram7_128x64 fakeram7_256x32}
}
set work_dir      $::env(CHECK_WORK_DIR)
set sdc_file      constraints/ifu_func.sdc

file mkdir $work_dir

# Corners
# The role selects what the grade overlay adds: end of life at SS, the slow
# capture clock of the hold check at FF.
#                  scene  library  role
set check_corners {ss     SS       slow
                   tt     TT       typical
                   ff     FF       fast}

# Library dates of the kit, by cell group
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

set clock_ports       {clk hclk}
set clock_gate_master ICG*

# ============================================================================
# Results
# ============================================================================

proc check_result {name passed figure limit} {
    puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
    exit [expr {$passed ? 0 : 1}]
}

proc cannot_run {name limit reason} {
    puts "not run: $reason"
    check_result $name 0 - $limit
}

# ============================================================================
# Design and corners
# ============================================================================

proc corner_libraries {corner} {
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $::library_dates {
            set extension [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
            lappend libraries $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$extension
        }
    }
    return $libraries
}

proc macro_libraries {} {
    return [lmap master $::macro_masters {string cat $::library_dir/$master.lib}]
}

# Cell libraries are read first, so that their picoseconds become the time
# unit of the session, as the constraints expect.
proc read_corner_libraries {} {
    foreach {scene corner role} $::check_corners {
        foreach library [corner_libraries $corner] {
            read_liberty $library
        }
    }
    foreach library [macro_libraries] {
        read_liberty $library
    }
    set_cmd_units -time ps -capacitance fF
}

proc read_kit_lefs {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::lef_dir/$master.lef
    }
}

# A database (.odb), a layout (.def) or a netlist (.v) of the block
proc read_physical_design {path} {
    switch -- [file extension $path] {
        .def {
            read_kit_lefs
            read_def $path
        }
        .v {
            read_kit_lefs
            read_verilog $path
            link_design ifu
        }
        default {
            read_db $path
        }
    }
}

# One mode per corner, so that each corner carries the overlay of its role.
proc define_corner_scenes {} {
    foreach {scene corner role} $::check_corners {
        set ::env(SIGNOFF_ROLE) $role
        set_mode $scene
        read_sdc $::sdc_file
        set_propagated_clock [all_clocks]
        define_scene $scene -mode $scene -liberty [concat [corner_libraries $corner] [macro_libraries]]
    }
    unset ::env(SIGNOFF_ROLE)
}

# ============================================================================
# Parasitics
# ============================================================================

proc net_is_routed {net} {
    set wire [$net getWire]
    return [expr {$wire ne "NULL" && [$wire getLength] > 0}]
}

# Sign-off's SPEF is taken only when it is newer than the database, since an
# older one describes other wires. A routed database is otherwise extracted
# with the kit's rules, and a placed one estimated from the placement.
proc read_check_parasitics {database spef routed} {
    if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
        read_spef $spef
        set source "sign-off SPEF $spef"
    } elseif {$routed && ![catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} fault]} {
        set extracted $::work_dir/extracted.spef
        write_spef $extracted
        read_spef $extracted
        set source "extracted from the routed wires with the kit's rules"
        if {$spef ne ""} {
            append source " (SPEF $spef missing or older than the database)"
        }
    } elseif {$routed} {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
        set source "estimated from the placement, since the extraction refused the wires: $fault"
    } else {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
        set source "estimated from the placement, no wires"
    }
    if {![string match estimated* $source]} {
        with_output_to_variable annotation {
            report_parasitic_annotation
        }
        if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
            append source ", $missing drivers without parasitics"
        }
    }
    puts "parasitics: $source"
    return $source
}

# ============================================================================
# Clock network
# ============================================================================

# Walks from each clock port through buffers, inverters and clock gates. Each
# net is listed with its clock, the gates above it and whether a gate lies
# below it; the stage count is the cells passed from the port.
proc trace_clock_network {} {
    set block [ord::get_db_block]
    set network [dict create]
    foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port is missing or unconnected"
        }
        set pending [list [list [$bterm getNet] 0 0]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending item]
            lassign $item net gates stages
            set name [$net getName]
            if {[dict exists $network $name]} {
                continue
            }
            dict set network $name [dict create net $net clock $port gates $gates \
                stages $stages buffers 0 gate_loads 0 sinks 0 children {}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set kind   [cell_kind $master]
                if {$kind eq "sink"} {
                    dict update network $name entry {dict incr entry sinks}
                    continue
                }
                if {$kind eq "gate"} {
                    dict update network $name entry {dict incr entry gate_loads}
                    set output [$inst findITerm GCLK]
                } else {
                    dict update network $name entry {dict incr entry buffers}
                    set output [output_iterm $inst]
                }
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set child [$output getNet]
                dict update network $name entry {dict lappend entry children [$child getName]}
                lappend pending [list $child [expr {$gates + ($kind eq "gate")}] [expr {$stages + 1}]]
            }
        }
    }
    mark_trunk network
    return $network
}

proc cell_kind {master} {
    if {[string match $::clock_gate_master $master]} {
        return gate
    }
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} {
        return sink
    }
    set cell [lindex $cells 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return sink
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net belongs to the trunk when a clock gate lies at or below it.
proc mark_trunk {network_name} {
    upvar $network_name network
    set changed 1
    dict for {name entry} $network {
        dict set network $name trunk [expr {[dict get $entry gate_loads] > 0}]
    }
    while {$changed} {
        set changed 0
        dict for {name entry} $network {
            if {[dict get $entry trunk]} {
                continue
            }
            foreach child [dict get $entry children] {
                if {[dict exists $network $child] && [dict get $network $child trunk]} {
                    dict set network $name trunk 1
                    set changed 1
                    break
                }
            }
        }
    }
}
