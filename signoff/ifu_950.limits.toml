# ----------------------------------------------------------------------------
# ifu_950.limits.toml
# Specification limits of the 950 MHz speed grade
# ----------------------------------------------------------------------------
#
# The faster grade runs the same RTL as the released block, with the core
# clock at 950 MHz under the same grade overlay. Each core port budget keeps
# its share of the core period (640, 530 and 590 ps inputs, 470 and 530 ps
# outputs of 1,176 ps, rounded up). The fabric clock and its budgets do not
# change. Macro power for IR drop is scaled with the core clock. The grade
# drops into the core's floorplan in place of the 850 MHz block, so its
# ports, pins, pin order and outline equal the released layout's.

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
period_ns      = 1.052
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
name      = "bru_*"
modes     = ["func"]
input_pct = [0.0, 54.5]

# Refill beats
[[timing.port]]
name      = "rfl_*"
modes     = ["func"]
input_pct = [0.0, 45.1]

# I-TLB tag in
[[timing.port]]
name      = "itlb_resp_*"
modes     = ["func"]
input_pct = [0.0, 50.2]

# I-TLB address out
[[timing.port]]
name       = "itlb_req_*"
modes      = ["func"]
output_pct = [0.0, 45.1]

# Decode out
[[timing.port]]
name       = "dec_*"
modes      = ["func"]
output_pct = [0.0, 40.0]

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

# Macro power for IR drop, at 950 MHz
[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_128x64 = 1.7
macro_mw.fakeram7_256x32 = 1.7

# Drop-in outline and pins
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]

# Sustained fetch throughput, eight instructions per cycle
[[goal]]
figure = "bench_instructions_per_ns"
min    = 7.6

# Outline of the released block
[[goal]]
figure = "die_area_um2"
max    = 43700
