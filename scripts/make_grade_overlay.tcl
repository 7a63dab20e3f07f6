#!/usr/bin/env tclsh
# ============================================================================
# make_grade_overlay.tcl
# Writes the grade overlay from the installed kit
# ============================================================================

set file_list  [expr {$argc > 0 ? [lindex $argv 0] : "rtl/files.f"}]
set output_dir [expr {$argc > 1 ? [lindex $argv 1] : "constraints"}]
set overlay    [expr {$argc > 2 ? [lindex $argv 2] : "grade_overlay.sdc"}]

if {![info exists env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the kit cannot be read"
}
set platform_dir $env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Grade figures
# ----------------------------------------------------------------------------

set variation_pct       5
set typical_only_pct    10
set end_of_life_pct     5
set capture_clock_pct   3
set data_transition_ps  100
set clock_transition_ps 50
set trunk_layers        {M6 M7}
set top_signal_layer    M7

# ----------------------------------------------------------------------------
# Liberty headers
# ----------------------------------------------------------------------------

proc read_header {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel 16384]
    close $channel
    set header {}
    foreach key {time_unit nom_voltage nom_temperature default_operating_conditions} {
        if {[regexp "\\m$key\\s*:\\s*\"?(\[^\";\\s\]+)" $text -> value]} {
            dict set header $key $value
        }
    }
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale unit]} {
        dict set header capacitance_unit $scale[string tolower $unit]
    }
    return $header
}

# ----------------------------------------------------------------------------
# Standard-cell corners
# ----------------------------------------------------------------------------

# The slow corner must be the specification's SS, 0.63 V and 100 C, and every
# threshold flavour needs a slow, a typical and a fast view.
set corners {SS TT FF}
foreach flavour {LVT RVT SLVT} {
    foreach corner $corners {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]
        if {![llength $found]} {
            error "the kit has no $corner Liberty for $flavour in $library_dir"
        }
    }
}

set slow_library [lindex [lsort [glob $library_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*]] 0]
set slow_header [read_header $slow_library]
foreach {key wanted} {time_unit 1ps capacitance_unit 1ff nom_voltage 0.63 nom_temperature 100} {
    if {![dict exists $slow_header $key] || [dict get $slow_header $key] ne $wanted} {
        error "[file tail $slow_library]: $key is [expr {[dict exists $slow_header $key] ? [dict get $slow_header $key] : {missing}}], expected $wanted"
    }
}

# ----------------------------------------------------------------------------
# Macros in the design
# ----------------------------------------------------------------------------

set kit_macros {}
foreach path [glob -nocomplain $library_dir/fakeram*.lib*] {
    regexp {^(fakeram\w*?)(\.lib)} [file tail $path] -> name
    dict lappend kit_macros $name $path
}

if {![file readable $file_list]} {
    error "$file_list cannot be read, so the macros in use are unknown"
}
set list_channel [open $file_list r]
set list_text [read $list_channel]
close $list_channel

set used_macros {}
foreach line [split $list_text \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq "" || [string match +* $line] || [string match -* $line]} continue
    set source [file join [file dirname $file_list] $line]
    if {![file readable $source]} {
        set source $line
    }
    if {![file readable $source]} {
        error "$line, named in $file_list, cannot be read"
    }
    set source_channel [open $source r]
    set source_text [regsub -all {//[^\n]*|/\*.*?\*/} [read $source_channel] {}]
    close $source_channel
    foreach {-> name} [regexp -all -inline {\m(fakeram\w+)\s+(?:#\s*\(|[a-zA-Z_])} $source_text] {
        if {[dict exists $kit_macros $name] && $name ni $used_macros} {
            lappend used_macros $name
        }
    }
}
if {![llength $used_macros]} {
    error "no kit macro is instantiated in the sources of $file_list"
}

# A macro whose only view is at its typical operating point is typical-only.
set typical_only {}
foreach name [lsort $used_macros] {
    set views [dict get $kit_macros $name]
    set conditions [dict get [read_header [lindex $views 0]] default_operating_conditions]
    if {[llength $views] == 1 && [string match -nocase tt* $conditions]} {
        lappend typical_only $name
    }
}

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

set technology_lef [glob $platform_dir/lef/asap7_tech_*.lef]
set lef_channel [open $technology_lef r]
set lef_text [read $lef_channel]
close $lef_channel
set routing_layers [lmap {-> name} [regexp -all -inline {LAYER\s+(\w+)\s+TYPE\s+ROUTING} $lef_text] {set name}]
foreach layer $trunk_layers {
    set level [lsearch -exact $routing_layers $layer]
    if {$level < 0} {
        error "$layer is no routing layer of [file tail $technology_lef]"
    }
    if {$level > [lsearch -exact $routing_layers $top_signal_layer]} {
        error "$layer lies above the top signal layer $top_signal_layer"
    }
}

# ----------------------------------------------------------------------------
# Overlay
# ----------------------------------------------------------------------------

proc factor {percent} {
    format %.2f [expr {1.0 + $percent / 100.0}]
}

proc ruled {name description} {
    set rule "# [string repeat = 76]"
    return [join [list $rule "# $name" "# $description" $rule] \n]
}

set macro_cells "\[get_lib_cells {[lmap name $typical_only {string cat */ $name}]}\]"
set early_cells [format %.2f [expr {1.0 - $variation_pct / 100.0}]]
set early_macros [format %.2f [expr {1.0 - $typical_only_pct / 100.0}]]

set sdc [list [ruled $overlay "Grade overlay, written by scripts/make_grade_overlay.tcl"] {}]
lappend sdc "# Transition limits"
lappend sdc "set_max_transition $data_transition_ps \[current_design\]"
lappend sdc "set_max_transition -clock_path $clock_transition_ps \[all_clocks\]"
lappend sdc {}
lappend sdc "# Corner role"
lappend sdc "# Synthesis and layout name no corner, so they take the slow and fast figures together."
lappend sdc "set grade_role all"
lappend sdc "if {\[info exists ::env(SIGNOFF_ROLE)\]} { set grade_role \$::env(SIGNOFF_ROLE) }"
lappend sdc {}
lappend sdc "# On-chip variation"
lappend sdc "set_timing_derate -early -cell_delay $early_cells"
lappend sdc "set_timing_derate -late  -cell_delay [factor $variation_pct]"
lappend sdc "set_timing_derate -early -net_delay  $early_cells"
lappend sdc "set_timing_derate -late  -net_delay  [factor $variation_pct]"
lappend sdc {}
lappend sdc "# Typical-only macros"
lappend sdc "# The kit gives these macros a typical view only, which serves at every corner."
lappend sdc "set_timing_derate -early -cell_delay $early_macros $macro_cells"
lappend sdc "set_timing_derate -late  -cell_delay [factor $typical_only_pct] $macro_cells"
lappend sdc {}
lappend sdc "# End of life at the slow corner"
lappend sdc "# Cells slow by a further $end_of_life_pct% over the mission profile, on top of the variation."
lappend sdc "if {\$grade_role in {slow all}} \{"
lappend sdc "    set_timing_derate -late -cell_delay [factor [expr {$variation_pct + $end_of_life_pct}]]"
lappend sdc "    set_timing_derate -late -cell_delay [factor [expr {$typical_only_pct + $end_of_life_pct}]] $macro_cells"
lappend sdc "\}"
lappend sdc {}
lappend sdc "# Hold at the fast corner"
lappend sdc "# Hold is checked again with the capture clock's cells $capture_clock_pct% slow. The late clock derate also"
lappend sdc "# slows the launch clock of setup paths, which only tightens them."
lappend sdc "if {\$grade_role eq \"fast\"} \{"
lappend sdc "    set_timing_derate -late -clock -cell_delay [factor [expr {$variation_pct + $capture_clock_pct}]]"
lappend sdc "\}"

set trunk [list [ruled clock_trunk_layers.tcl "Clock trunk layers, written by scripts/make_grade_overlay.tcl"] {}]
lappend trunk "set clock_trunk_layers {$trunk_layers}"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $output_dir
foreach {name lines} [list $overlay $sdc clock_trunk_layers.tcl $trunk] {
    set channel [open $output_dir/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts "wrote $output_dir/$name"
}
puts "typical-only macros: [join $typical_only { }]"
