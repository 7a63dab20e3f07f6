# ============================================================================
# class_report.tcl
# Worst setup slack by path class of the loaded design
# ============================================================================

# Sourced once a design, its constraints and its parasitics are loaded, with
# the flow settings.

# Classes by start and end, first match wins
set classes {
    "NLP loop"             {*next_line_predictor*u_macro/addr_in*}   *
    "Data and tag address" {*u_icache*u_macro/addr_in*}              *
    "Refill write"         {*u_icache*g_way*u_macro/wd_in*}          *
    "Other macro inputs"   {*u_macro/*}                              *
    "Data to F2"           *                                         {*u_icache*g_way*u_macro*}
    "Redirect input"       *                                         {bru_*}
    "Refill input"         *                                         {rfl_*}
    "I-TLB input"          *                                         {itlb_*}
    "Decode ready"         *                                         {dec_ready}
    "AHB input"            *                                         {ahb_* hresetn}
    "Other input"          *                                         {rst_n scan_*}
    "Decode output"        {dec_*}                                   *
    "I-TLB output"         {itlb_*}                                  *
    "Refill output"        {rfl_*}                                   *
    "Branch output"        {bru_*}                                   *
    "AHB output"           {ahb_*}                                   *
    "Scan output"          {scan_*}                                  *
    "AHB registers"        {u_ahb_registers.*}                       *
    "FTQ"                  {u_fetch_target_queue.*}                  *
    "Predictors"           {u_btb.* u_direction_counters.* u_return_stack.* u_next_line_predictor.*} *
    "F2 to F4 check"       {u_address_check.* u_icache.*}            *
    "Next select"          {u_next_select.*}                         *
    "Queue and decode"     {u_instruction_queue.* u_predecode.*}     *
    "Clock gate enables"   {*_gate.u_cell/*}                         *
    "Other registers"      *                                         *
}

proc class_of {start end} {
    foreach {name end_patterns start_patterns} $::classes {
        set end_match 0
        foreach pattern $end_patterns {
            if {[string match $pattern $end]} { set end_match 1 }
        }
        set start_match 0
        foreach pattern $start_patterns {
            if {[string match $pattern $start]} { set start_match 1 }
        }
        if {$end_match && $start_match} {
            return $name
        }
    }
}

with_output_to_variable summary {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format summary
}
set worst {}
set failing {}
set lines 0
foreach line [split $summary \n] {
    if {![regexp {^(\S+) .*?(\S+) \(.*?\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
        continue
    }
    incr lines
    regsub {/[A-Z0-9_]+$} $start {} start_point
    if {[string first / $start] < 0} {
        set start_point $start
    }
    set class [class_of $start $end]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
    if {$slack < 0} {
        dict incr failing $class
    }
}
if {$lines == 0} {
    error "path classes: no path read from the timing report"
}

puts [format "%-22s %9s %8s  %s" class "slack ps" failing "worst path"]
foreach {name end_patterns start_patterns} $classes {
    if {![dict exists $worst $name]} {
        continue
    }
    lassign [dict get $worst $name] slack start end
    set count [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    puts [format "%-22s %9.1f %8d  %s -> %s" $name $slack $count $start $end]
}
puts "endpoints read: $lines"

# Data macros to the block registers
# An endpoint's worst path starts at the way select, so the paths from the
# data macros are read on their own.
set data_cells [get_cells -hierarchical $data_macros -filter "ref_name =~ fakeram*"]
if {![llength $data_cells]} {
    error "path classes: no data macro matches $data_macros"
}
set data_paths [find_timing_paths -from $data_cells -path_delay max -group_path_count 1]
if {![llength $data_paths]} {
    error "path classes: no path from the data macros"
}
set data_path [lindex $data_paths 0]
puts [format "%-22s %9.1f %8s  %s -> %s" "From data macros" [get_property $data_path slack] - \
    [get_full_name [get_property $data_path startpoint]] [get_full_name [get_property $data_path endpoint]]]
