# ============================================================================
# ifu_shift.sdc
# Scan shift mode constraints of the fetch unit
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# Shift keeps the 850 MHz port budgets at every grade.
source $constraints_dir/ifu_grades.tcl
set grade_budgets [ifu_grade_budgets 850]
set core_period   [dict get $grade_budgets period]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and hclk stay unrelated in shift, as in functional mode. -allow_paths
# keeps the paths between them timed, so that the bounds below still apply.
set_clock_groups -asynchronous -allow_paths -group clk -group hclk

# No chain changes clock, so only functional paths cross, and they capture
# nothing while scan_en is 1. Each is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The synchronisers, not the timer, cover early arrival on these paths.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop loads its chain neighbour, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Grade and ports
# ----------------------------------------------------------------------------

source $constraints_dir/[ifu_overlay]
source $constraints_dir/ifu_ports.sdc
