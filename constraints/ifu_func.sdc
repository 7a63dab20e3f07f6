# ============================================================================
# ifu_func.sdc
# Functional mode constraints of the fetch unit
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# Core period and port budgets of the speed grade
source $constraints_dir/ifu_grades.tcl
set grade_budgets [ifu_grade_budgets [ifu_requested_grade]]
set core_period   [dict get $grade_budgets period]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and hclk come from unrelated sources. -allow_paths keeps the paths
# between them timed, so that the bounds below still apply.
set_clock_groups -asynchronous -allow_paths -group clk -group hclk

# Every path between the domains ends at a synchroniser's first stage or at a
# register that a synchronised handshake qualifies. Each is bounded to one core
# period, so that a level or held word settles before the handshake reads it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The synchronisers, not the timer, cover early arrival on these paths.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Grade and ports
# ----------------------------------------------------------------------------

source $constraints_dir/[ifu_overlay]
source $constraints_dir/ifu_ports.sdc
