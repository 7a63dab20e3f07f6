# ============================================================================
# ifu_ports.sdc
# Port drivers, loads and budgets of the fetch unit
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Each port faces a neighbour's mid-size buffer and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# The grade's period and budgets come from ifu_grades.tcl, as core_period and
# grade_budgets, which the mode's SDC sets. Budgets count from the mean clock
# arrival at the registers once the tree is built, and from the clock port
# before.
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Decode, west edge
set_output_delay {*}$core_clock -max [dict get $grade_budgets dec_out] [get_ports dec_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports dec_* -filter "direction == output"]
# dec_ready: decode's own register, crossing the west edge
set_input_delay  {*}$core_clock -max [dict get $grade_budgets dec_ready] [get_ports dec_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports dec_ready]

# Branch unit, south edge
set_input_delay  {*}$core_clock -max [dict get $grade_budgets bru_in] [get_ports bru_* -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0   [get_ports bru_* -filter "direction == input"]
# bru_redirect_ready, bru_update_ready: as the decode outputs
set_output_delay {*}$core_clock -max [dict get $grade_budgets bru_out] [get_ports bru_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports bru_* -filter "direction == output"]

# I-TLB, east edge
set_output_delay {*}$core_clock -max [dict get $grade_budgets itlb_req_out] [get_ports itlb_req_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports itlb_req_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max [dict get $grade_budgets itlb_resp] [get_ports itlb_resp_*]
set_input_delay  {*}$core_clock -min 0   [get_ports itlb_resp_*]
# itlb_req_ready: as the I-TLB response
set_input_delay  {*}$core_clock -max [dict get $grade_budgets itlb_req_ready] [get_ports itlb_req_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports itlb_req_ready]

# Refill, east edge
set_input_delay  {*}$core_clock -max [dict get $grade_budgets rfl_in] [get_ports rfl_* -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0   [get_ports rfl_* -filter "direction == input"]
# rfl_req_valid, rfl_req_paddr, rfl_beat_ready: as the I-TLB address
set_output_delay {*}$core_clock -max [dict get $grade_budgets rfl_out] [get_ports rfl_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports rfl_* -filter "direction == output"]

# AHB-Lite slave, north edge
set_input_delay  {*}$fabric_clock -max 800 [get_ports ahb_* -filter "direction == input"]
set_input_delay  {*}$fabric_clock -min 0   [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_clock -max 800 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_clock -min 0   [get_ports ahb_* -filter "direction == output"]

# Scan, north edge
# Scan ports keep a core-clock budget in both modes, so that their paths close
# in the functional flow and leave ample room at the shift period. Chains 0 to
# 6 shift on clk and chain 7 on hclk.
set core_scan_in    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$core_clock   -max 500 $core_scan_in
set_input_delay  {*}$core_clock   -min 0   $core_scan_in
set_output_delay {*}$core_clock   -max 500 $core_scan_out
set_output_delay {*}$core_clock   -min 0   $core_scan_out
set_input_delay  {*}$fabric_clock -max 500 $fabric_scan_in
set_input_delay  {*}$fabric_clock -min 0   $fabric_scan_in
set_output_delay {*}$fabric_clock -max 500 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0   $fabric_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and hresetn assert asynchronously at the reset synchronisers and at the
# valid and ready outputs that they force. Each is bounded to one period of
# its own clock, and its release is retimed by its synchroniser.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]

# The bus leaves reset one hclk period after the release leaves its source
# flop, and the slave's early address flop must be out of reset by then. With
# the bus's own 800 ps budget and 35 ps of uncertainty, 1.1 ns remains.
set_max_delay 1100 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk]

# No clock launches the resets, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]
