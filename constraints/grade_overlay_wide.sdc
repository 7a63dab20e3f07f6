# ============================================================================
# grade_overlay_wide.sdc
# Grade overlay, written by scripts/make_grade_overlay.tcl
# ============================================================================

# Transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Corner role
# Synthesis and layout name no corner, so they take the slow and fast figures together.
set grade_role all
if {[info exists ::env(SIGNOFF_ROLE)]} { set grade_role $::env(SIGNOFF_ROLE) }

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Typical-only macros
# The kit gives these macros a typical view only, which serves at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256 */fakeram7_256x32}]

# End of life at the slow corner
# Cells slow by a further 5% over the mission profile, on top of the variation.
if {$grade_role in {slow all}} {
    set_timing_derate -late -cell_delay 1.10
    set_timing_derate -late -cell_delay 1.15 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256 */fakeram7_256x32}]
}

# Hold at the fast corner
# Hold is checked again with the capture clock's cells 3% slow. The late clock derate also
# slows the launch clock of setup paths, which only tightens them.
if {$grade_role eq "fast"} {
    set_timing_derate -late -clock -cell_delay 1.08
}
