# ============================================================================
# 5_route.tcl
# Global and detailed routing of the fetch unit
# ============================================================================

source flow/settings.tcl
source constraints/clock_trunk_layers.tcl

set start_time [clock seconds]

read_corner_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells

# ============================================================================
# Global route
# ============================================================================

# Nets above the clock gates reach no register pin, so the clock range holds
# them, and the trunks, to the trunk layers.
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
with_output_to_variable routing_log {
    global_route -verbose -congestion_report_file $report_dir/5_congestion.rpt
}
puts $routing_log
regexp {\nTotal\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+ /\s+\d+ /\s+(\d+)} $routing_log -> usage overflow
estimate_parasitics -global_routing
set global_timing [timing_summary]

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
with_scan_free {repair_design -slew_margin $slew_margin}
repair_setup
with_scan_free {repair_timing -hold -hold_margin $hold_margin}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set repaired_timing [timing_summary]

# ============================================================================
# Fill and detailed route
# ============================================================================

# Rows are filled ahead of the router, so that it sees the decap cells' M1.
filler_placement $fill_cells
global_connect
check_placement -verbose

proc route {drc_file} {
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top
    return [regexp -all -line {^violation type} [exec cat $drc_file]]
}

# The router stops once its count no longer falls. A second call goes on from
# its wires and has cleared the knots where the macro columns meet.
set drc_count [route $report_dir/5_route_drc.rpt]
if {$drc_count > 0} {
    set drc_count [route $report_dir/5_route_drc.rpt]
}

set antenna_violations [check_antennas -report_file $report_dir/5_antenna.rpt]

# ============================================================================
# Reports
# ============================================================================

set report_file $report_dir/5_route.rpt
set report [open $report_file w]
puts $report "instances          [llength [$block getInsts]]"
puts $report "routing usage      $usage %"
puts $report "overflow           $overflow"
puts $report "router violations  $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "run time s         [expr {[clock seconds] - $start_time}]"
puts $report "\nglobal routes, before repair\n$global_timing"
puts $report "global routes, after repair\n$repaired_timing"
close $report
puts [exec cat $report_file]

write_db $build_dir/5_route.odb
