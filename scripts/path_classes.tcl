# ============================================================================
# path_classes.tcl
# Worst setup slack at SS by path class
# ============================================================================

# Reads a stage database of BUILD_DIR (CLASS_STAGE: 3_place, 4_cts, 5_route
# or 7_eco) at the slow corner, with the parasitics that the stage itself
# estimates, and prints the worst setup slack, the failing endpoints and the
# worst path of each class.

source flow/settings.tcl

set stage    $::env(CLASS_STAGE)
set database $build_dir/$stage.odb
if {![file exists $database]} {
    error "path classes: no database $database"
}

read_libraries
read_db $database
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {$stage in {5_route 7_eco}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

source scripts/class_report.tcl
