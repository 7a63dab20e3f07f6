# ----------------------------------------------------------------------------
# ifu_wide_data.limits.toml
# Specification limits of the derivative with 256x256 data macros
# ----------------------------------------------------------------------------
#
# The derivative keeps the block's function, clocks, budgets and overlay, and
# builds the 32 KB data array from four 256x256 macros, one for each way, in
# place of eight 256x128 macros. A 256x256 macro holds a whole 32-byte block
# of its way, so for IR drop it counts as the two 256x128 macros that it
# replaces. It drops into the core's floorplan in place of the released
# block, so its ports, pins, pin order and outline equal the released
# layout's.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct   = 2
clock_slew_ps = 50

[timing]
max_slew_ns = 0.100

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.008, 0.035]

# Branch unit redirect and update
[[timing.port]]
name     = "bru_*"
modes    = ["func"]
input_ns = [0.000, 0.640]

# Refill beats
[[timing.port]]
name     = "rfl_*"
modes    = ["func"]
input_ns = [0.000, 0.530]

# I-TLB tag in
[[timing.port]]
name     = "itlb_resp_*"
modes    = ["func"]
input_ns = [0.000, 0.590]

# I-TLB address out
[[timing.port]]
name      = "itlb_req_*"
modes     = ["func"]
output_ns = [0.000, 0.530]

# Decode out
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.000, 0.470]

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.000, 0.800]
output_ns = [0.000, 0.800]

# Routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR drop
[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram7_128x64  = 1.5
macro_mw.fakeram7_256x32  = 1.5

# Drop-in outline and pins
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]

# Sustained fetch throughput
[[goal]]
figure = "bench_instructions_per_ns"
min    = 6.8

# Outline at 52% utilisation, fetch target queue of up to 24 entries
[[goal]]
figure = "die_area_um2"
max    = 43700
