# ============================================================================
# synth.tcl
# Synthesis of the fetch unit at the slow corner
# ============================================================================

lassign $argv file_list sdc_file output_dir thread_count floorplan_def
set top ifu

file mkdir $output_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells come first, since the first library sets the units (ps and fF); the
# macros' own views are in ns and pF.
set platform_dir $env(FLOW_HOME)/platforms/asap7
set library_files {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend library_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    }
}
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
if {[info exists env(IFU_BASE)] && $env(IFU_BASE) eq "wide"} {
    set macro_names {fakeram7_256x256 fakeram7_128x64 fakeram7_256x32}
}
foreach name $macro_names {
    lappend library_files $platform_dir/lib/NLDM/$name.lib
}
foreach path $library_files {
    read_liberty $path
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name $macro_names {
    read_lef $platform_dir/lef/$name.lef
}

# The platform's own bars, which layout keeps too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops and clock gates are placed by hand or by the scan step, never
# inferred. DFFHQx4 and DFFLQx4 have no scan twin, so no flop may take them.
set_dont_use {SDF* ICG* DFFHQx4* DFFLQx4*}

# SLVT is left to the clock tree and to repair in layout, which share the
# specification's 25% of cells.
set_dont_use {*_ASAP7_75t_SL}

# Flops are LVT, since the pipeline budgets take the LVT scan flop's clock to
# output; RVT serves the logic where it has slack.
set_dont_use {DFF*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set list_channel [open $file_list r]
set list_lines [split [read $list_channel] \n]
close $list_channel

set sources {}
foreach line $list_lines {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        read_rtl -include $folder
    } elseif {[regexp {^\+define\+(.+?)\+?$} $line -> definition]} {
        read_rtl -define $definition
    } else {
        lappend sources $line
    }
}
read_rtl -top $top {*}$sources

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan of a first pass places the macros and ports, so that the long
# wires between them are known and their paths are built for them.
if {$floorplan_def ne ""} {
    read_def $floorplan_def
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 300 ps inside the core clock. Its estimate cannot see the
# wires between macros across the outline, which placement then adds.
set_clock_uncertainty -setup 335 [get_clocks clk]

# Clock gates of the RTL stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $output_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $output_dir/$top.v
write_reference -findings $output_dir/reference.findings $output_dir/reference.v
write_register_record $output_dir/registers.tsv

report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_self_check > $output_dir/self_check.txt

set channel [open $output_dir/libraries.txt w]
puts $channel [join $library_files \n]
close $channel
