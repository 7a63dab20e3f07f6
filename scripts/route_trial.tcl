# ============================================================================
# route_trial.tcl
# Global route of a placed database for the floorplan trial
# ============================================================================

# Reads BUILD_DIR/3_place.odb, routes it globally with the layers of the
# route stage, and writes the guides, the congestion report and the timing
# on the global routes to TRIAL_DIR. The database is not written back.

source flow/settings.tcl
source constraints/clock_trunk_layers.tcl

set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_libraries
read_db $build_dir/3_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Layers of the route stage
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
with_output_to_variable routing_log {
    global_route -verbose -allow_congestion -guide_file $trial_dir/route.guide \
        -congestion_report_file $trial_dir/congestion.rpt
}
puts $routing_log
set channel [open $trial_dir/global_route.log w]
puts $channel $routing_log
close $channel

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Worst slack by path class on the global routes
source scripts/class_report.tcl
