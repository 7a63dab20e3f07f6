# ============================================================================
# ifu_950.toml
# Sign-off configuration of the 950 MHz grade
# ============================================================================

include  = ["signoff/ifu_950.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml"]
name     = "ifu_950"
design   = "eco/design_950.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_950"
start   = "build/ifu"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional SDC takes the grade's period and budgets from
# constraints/ifu_grades.tcl. Shift keeps the block's figures at every grade.
[[mode]]
name = "func"
sdc  = ["constraints/ifu_func.sdc"]
vars = { IFU_GRADE = "950" }

[[mode]]
name = "shift"
sdc  = ["constraints/ifu_shift.sdc"]

# ----------------------------------------------------------------------------
# Reverse-direction port budgets (Specification, section 11.2)
# ----------------------------------------------------------------------------

# Each keeps the share of the period that the block's budget takes at
# 1,176 ps, rounded up to 0.1%.
[[timing.port]]
name      = "dec_ready"
modes     = ["func"]
input_pct = [0.0, 42.6]

[[timing.port]]
name      = "itlb_req_ready"
modes     = ["func"]
input_pct = [0.0, 50.2]

[[timing.port]]
name       = "rfl_*"
modes      = ["func"]
output_pct = [0.0, 45.1]

[[timing.port]]
name       = "bru_*"
modes      = ["func"]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs at the grade's period.
[power]
workload = "test=workload,period_ns=1.052"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.def"
reason = "the grade drops into the core's floorplan in place of the released block, so its outline, ports, pins and pin order are those of release 1.1's layout, which release 1.2 kept"
