# ============================================================================
# ifu_950_eco.toml
# Sign-off configuration of the functional ECO on the grade
# ============================================================================

include  = ["signoff/ifu_950_eco.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml"]
name     = "ifu_950_eco"
design   = "metal/design_950.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_950_eco"
start   = "build/ifu_950"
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

# The list of exceptions is written by scripts/eco_except.py from the patch
# report (make grade-eco-except), and make grade-eco-checks compares it with
# the patch.
[frozen]
except = [
    "_44410_",
]
start  = "$start/6_final.def"
reason = "the grade of release 1.3 is handed off, so its outline, ports, pins, cell places and clock tree stay; the cells listed are the start cells that the patch removes, since the change left their outputs without loads"

# ----------------------------------------------------------------------------
# Directed tests
# ----------------------------------------------------------------------------

# Release 1.4's RTL fails the tests of release 1.5 at their faults
# (tb/README.rst, section 10).
[[extra_bench]]
top      = "redirect_miss_tb"
files    = ["tests/redirect_miss/redirect_miss_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.052", "+part=resteer +seed=2 +period_ns=1.052"]

[[extra_bench]]
top      = "itlb_owed_tb"
files    = ["tests/itlb_owed/itlb_owed_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.052", "+seed=2 +period_ns=1.052"]

# Flushes in the miss window, and resets and flushes inside both faults'
# windows (tb/README.rst, section 11)
[[extra_bench]]
top      = "flush_miss_tb"
files    = ["tests/flush_miss/flush_miss_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.052", "+seed=2 +period_ns=1.052"]

[[extra_bench]]
top      = "fault_reset_tb"
files    = ["tests/fault_reset/fault_reset_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.052", "+part=owed +seed=2 +period_ns=1.052"]

# Each fault puts one of release 1.4's lines back into release 1.5's RTL,
# and the directed tests must fail on it.
[[fault]]
name    = "refill_owed_from_start"
patch   = "tests/cases/faults/refill_owed_from_start.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"

[[fault]]
name    = "owed_ok_at_15"
patch   = "tests/cases/faults/owed_ok_at_15.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"
