# ============================================================================
# 2_pdn.tcl
# Power grid and feed points of the fetch unit
# ============================================================================

source flow/settings.tcl

set start_time [clock seconds]

read_libraries
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

proc add_straps {grid layer settings} {
    lassign $settings width pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins are M4 stripes across their full width: M5 straps
# over each macro pick them up and land on the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_masters |] \
    -orient {R0 MY} -halo [list $macro_grid_halo $macro_grid_halo]
add_straps macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The block has no supply ports: the feed points below stand for them.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

# ============================================================================
# Feed points
# ============================================================================

# Bumps of the two supplies alternate on a checkerboard, so each supply has a
# bump every bump pitch along rows and columns. Each bump feeds the M9 straps
# of its net under its pad.
proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

set core_box  [$block getCoreArea]
set core_xmin [expr {[$core_box xMin] / double($dbu)}]
set core_ymin [expr {[$core_box yMin] / double($dbu)}]
set core_xmax [expr {[$core_box xMax] / double($dbu)}]
set core_ymax [expr {[$core_box yMax] / double($dbu)}]
set bump_step [expr {$bump_pitch / 2}]
set half_pad  [expr {$bump_pad_size / 2}]
set shift_x   0.0
set shift_y   0.0
if {$bump_centred} {
    set shift_x [expr {(fmod($core_xmax - $core_xmin, $bump_step) - $bump_step) / 2}]
    set shift_y [expr {(fmod($core_ymax - $core_ymin, $bump_step) - $bump_step) / 2}]
}

set sources [open $build_dir/2_pdn.sources.toml w]
set report  [open $report_dir/2_pdn.rpt w]
set rule "# [string repeat = 76]"
puts $sources "$rule\n# $sources_name\n# Grid feed points, written by flow/2_pdn.tcl\n$rule\n"
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} {
    set points {}
    set straps [strap_boxes $net M9]
    for {set column 0} {$core_xmin + $shift_x + ($column + 0.5) * $bump_step < $core_xmax} {incr column} {
        for {set row 0} {$core_ymin + $shift_y + ($row + 0.5) * $bump_step < $core_ymax} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set bump_x [expr {$core_xmin + $shift_x + ($column + 0.5) * $bump_step}]
            set bump_y [expr {$core_ymin + $shift_y + ($row + 0.5) * $bump_step}]
            foreach strap $straps {
                lassign [lmap value $strap {expr {$value / double($dbu)}}] xmin ymin xmax ymax
                set x [expr {($xmin + $xmax) / 2}]
                if {abs($x - $bump_x) > $half_pad} {
                    continue
                }
                foreach dy [list -$half_pad 0 $half_pad] {
                    set y [expr {$bump_y + $dy}]
                    if {$y > $ymin && $y < $ymax} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    set vsrc [open $build_dir/2_pdn.$net.vsrc w]
    foreach point $points {
        lassign [string map {, " " \[ "" \] ""} $point] layer x y
        puts $vsrc "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply_voltage : 0.0}]"
    }
    close $vsrc
    puts $report [format "%-16s %d" "$net feed points" [llength $points]]
}
close $sources
puts $report [format "%-16s %d" "run time s" [expr {[clock seconds] - $start_time}]]
close $report
puts [exec cat $report_dir/2_pdn.rpt]

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
