# ============================================================================
# clock_latency.tcl
# Clock insertion delay and skew at every corner
# ============================================================================

source [file dirname [info script]]/check_session.tcl

set check_name    clock_latency
# The core balances against the tree, which may take an ECO, so 25 ps of the
# 350 ps cap are kept in reserve.
set latency_cap     350.0
set latency_reserve 25.0
set latency_limit   [expr {$latency_cap - $latency_reserve}]
set limit_text      "insertion<=${latency_limit}ps"

set database $::env(CHECK_DATABASE)
set spef     $::env(CHECK_SPEF)
if {$database eq "" || ![file exists $database]} {
    cannot_run $check_name $limit_text "no database with a clock tree (given: '$database')"
}
puts "database: $database"

# ============================================================================
# Design
# ============================================================================

read_corner_libraries
read_physical_design $database
define_corner_scenes

# The same corners without derates, for comparison with the tree's own figures
foreach {scene corner role} $check_corners {
    set_mode ${scene}_plain
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    define_scene ${scene}_plain -mode ${scene}_plain -liberty [concat [corner_libraries $corner] [macro_libraries]]
}

set network [trace_clock_network]
set buffers 0
set routed  1
set stages  0
dict for {name entry} $network {
    incr buffers [dict get $entry buffers]
    set stages [expr {max($stages, [dict get $entry stages])}]
    if {![net_is_routed [dict get $entry net]]} {
        set routed 0
    }
}
puts "clock nets: [dict size $network], buffers and inverters: $buffers, deepest net after $stages cells"
if {$buffers == 0} {
    cannot_run $check_name $limit_text "no clock tree: the clock ports drive their sinks unbuffered"
}
read_check_parasitics $database $spef $routed

# ============================================================================
# Latency
# ============================================================================

# Returns {early late early_pin late_pin} over both edges from
# report_clock_latency, which gives the earliest early and the latest late
# arrival at register clock pins.
proc clock_latency {scene clock} {
    set_scene $scene
    with_output_to_variable text {
        report_clock_latency -clocks $clock -scenes $scene -digits 2
    }
    set early     ""
    set late      ""
    set early_pin ""
    set late_pin  ""
    set pending   {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.]+)\s+network latency\s+(\S+)\s*$} $line -> value pin]} {
            lappend pending $value $pin
        } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> low high]} {
            lassign $pending low_value low_pin high_value high_pin
            if {$early eq "" || $low < $early} {
                set early     $low
                set early_pin $low_pin
            }
            if {$late eq "" || $high > $late} {
                set late     $high
                set late_pin $high_pin
            }
            set pending {}
        }
    }
    if {$late eq ""} {
        error "no latency read for $clock at $scene"
    }
    return [list $early $late $early_pin $late_pin]
}

set worst_latency 0.0
set worst_place   ""
puts [format "%-6s %-5s %10s %10s %10s %10s %10s   %s" \
          corner clock insertion earliest spread plain plain_spread "latest sink"]
foreach {scene corner role} $check_corners {
    foreach clock $clock_ports {
        if {[catch {clock_latency $scene $clock} derated]
            || [catch {clock_latency ${scene}_plain $clock} plain]} {
            cannot_run $check_name $limit_text "report_clock_latency of $clock at $scene unread"
        }
        lassign $derated early late early_pin late_pin
        lassign $plain plain_early plain_late
        puts [format "%-6s %-5s %10.2f %10.2f %10.2f %10.2f %10.2f   %s" \
                  $scene $clock $late $early [expr {$late - $early}] \
                  $plain_late [expr {$plain_late - $plain_early}] $late_pin]
        if {$late > $worst_latency} {
            set worst_latency $late
            set worst_place   "$clock at $scene"
        }
    }
}
puts "insertion, earliest and spread carry the constraints' derates, plain and plain_spread none, all without CRPR (ps)"
puts "worst insertion: $worst_latency ps, $worst_place"

# ============================================================================
# Result
# ============================================================================

check_result $check_name [expr {$worst_latency <= $latency_limit}] \
    [format "%.1fps" $worst_latency] $limit_text
