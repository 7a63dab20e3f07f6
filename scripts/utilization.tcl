# ============================================================================
# utilization.tcl
# Cells, taps and macros over the core area
# ============================================================================

source [file dirname [info script]]/check_session.tcl

set check_name  utilization
set target      52.0
set tolerance   1.0
set limit_text  "${target}+-${tolerance}%"

set database $::env(CHECK_DATABASE)
set stage    $::env(CHECK_STAGE)
if {$database eq "" || ![file exists $database]} {
    if {$stage eq "floorplan"} {
        cannot_run $check_name $limit_text "no floorplan database (given: '$database')"
    }
    puts "not run: no $stage database (given: '$database')"
    exit 1
}
puts "database: $database"

read_physical_design $database

# ============================================================================
# Areas
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    cannot_run $check_name $limit_text "the database has no core rows"
}

# Fill and decap fill what is left, so they are not counted as used area.
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        BLOCK        { set group macros }
        CORE_WELLTAP { set group taps }
        CORE_SPACER  { set group fill }
        default      { set group cells }
    }
    set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict set area $group [expr {[dict get $area $group] + $inst_area}]
    dict incr count $group
}

set used        [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "core: %.2f x %.2f um, %.1f um2, aspect %.3f" \
          $core_width $core_height $core_area [expr {$core_width / $core_height}]]
foreach group {cells taps macros fill} {
    puts [format "  %-7s %7d %10.1f um2" $group [dict get $count $group] [dict get $area $group]]
}
puts [format "utilization %s: %.2f%% (cells, taps and macros over the core; fill and decap left out)" \
          $stage $utilization]

# ============================================================================
# Result
# ============================================================================

# The target binds the floorplan; later stages only report their figure.
if {$stage ne "floorplan"} {
    puts [format "FIGURE utilization_%s %.2f" $stage $utilization]
    exit 0
}

# A grade in the released block's place keeps its core side, and its
# utilization is reported against it.
set released_side [expr {[info exists ::env(CHECK_RELEASED_CORE_SIDE)] ? $::env(CHECK_RELEASED_CORE_SIDE) : ""}]
if {$released_side ne ""} {
    set same_core [expr {abs($core_width - $released_side) < 0.0005 && abs($core_height - $released_side) < 0.0005}]
    check_result $check_name $same_core \
        [format "%.2f%%,core=%.3fum" $utilization $core_width] "core=${released_side}um"
    exit 0
}
check_result $check_name [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%%" $utilization] $limit_text
