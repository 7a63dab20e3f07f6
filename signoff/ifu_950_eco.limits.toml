# ----------------------------------------------------------------------------
# ifu_950_eco.limits.toml
# Specification limits of an engineering change on the 950 MHz grade
# ----------------------------------------------------------------------------
#
# An engineering change order (ECO) on the grade is signed off against every
# limit of the grade, and against its start: the grade's released routed
# database. The outline, the ports, the pin shapes and their order, the place
# of every cell of the start and the clock tree stay as they were, so that the
# core's floorplan, abstract and clock budget need no change. A cell that the
# change removes, or a flop that it adds to the tree, is listed by name, with
# its reason, in the change's own configuration. The grade's other limits (a
# 950 MHz core clock, core port budgets at their share of its period, macro
# power scaled with the clock) are repeated here unchanged, since an included
# file's frozen list cannot be extended.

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

# Drop-in outline and pins, start placement and clock tree
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Sustained fetch throughput, eight instructions per cycle
[[goal]]
figure = "bench_instructions_per_ns"
min    = 7.6

# Outline of the released block
[[goal]]
figure = "die_area_um2"
max    = 43700
