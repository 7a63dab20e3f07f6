# ============================================================================
# ifu_950_eco.toml
# Sign-off configuration of the functional ECOs on the grade
# ============================================================================

include  = ["signoff/ifu_950_eco.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.fix.toml"]
name     = "ifu_950_eco"
design   = "fix/design_950.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_950_fix"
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

# Release 1.9's ECO is made on release 1.6's, and both are judged against
# the grade's released DEF. The list of exceptions holds the start cell that
# release 1.6's patch removed and the flops that release 1.9's patch adds to
# the clock tree, as their patch reports give them; make grade-fix-checks
# compares it with both reports.
[frozen]
except = [
    "_44410_",
    "u_address_check.f2_found_mark$_DFF_P_",
    "u_address_check.f3_found_mark$_DFF_P_",
    "u_address_check.f4_found_mark$_DFF_P_",
    "u_ahb_registers.counter_dropped$_DFFE_PP_",
    "u_next_select.f1_found_mark$_DFF_P_",
    "u_next_select.saved_found$_DFF_P_",
]
start  = "$start/6_final.def"
reason = "the grade of release 1.3 is handed off, so its outline, ports, pins, cell places and clock tree stay; _44410_ is the start cell that release 1.6's patch removed, since the change left its output without loads, and the six flops are the registers that release 1.9's RTL adds (the way-find mark through F1 to F4, saved_found and counter_dropped), each a new sink on a leaf of the free-running core clock beside the flops of its unit"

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

# Fetch under a refusing or walking I-TLB, and the way-find mark's safety
# cases (tests/itlb_rhythm and tests/found_mark)
[[extra_bench]]
top      = "itlb_rhythm_tb"
files    = ["tests/itlb_rhythm/itlb_rhythm_tb.sv"]
plusargs = ["+part=rhythm +seed=1 +period_ns=1.052", "+part=third +seed=2 +period_ns=1.052",
            "+part=walk +seed=3 +period_ns=1.052"]

[[extra_bench]]
top      = "found_mark_tb"
files    = ["tests/found_mark/found_mark_tb.sv"]
plusargs = ["+part=wait +seed=1 +period_ns=1.052", "+part=flush +seed=2 +period_ns=1.052",
            "+part=refill +seed=3 +period_ns=1.052", "+part=resteer +seed=4 +period_ns=1.052",
            "+part=fault +seed=5 +period_ns=1.052", "+part=upset +seed=6 +period_ns=1.052"]

# Direct targets across a 4 MiB boundary (tests/far_target)
[[extra_bench]]
top      = "far_target_tb"
files    = ["tests/far_target/far_target_tb.sv"]
plusargs = ["+part=trained +seed=1 +period_ns=1.052", "+part=resteer +seed=2 +period_ns=1.052"]

# Each fault puts one line of release 1.4 or 1.8 back into release 1.9's RTL,
# and the directed tests or the counter read check must fail on it.
[[fault]]
name    = "refill_owed_from_start"
patch   = "tests/cases/faults/fix_refill_owed_from_start.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"

[[fault]]
name    = "owed_ok_at_15"
patch   = "tests/cases/faults/fix_owed_ok_at_15.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"

[[fault]]
name    = "found_mark_ignored"
patch   = "tests/cases/faults/found_mark_ignored.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"

[[fault]]
name    = "counter_dropped_ignored"
patch   = "tests/cases/faults/counter_dropped_ignored.patch"
command = "make check-counter-reset"
says    = "CHECK counter_reset FAIL"

# A one-line fault of release 1.9's own RTL that no run of the main bench
# reaches, since its programs never cross a 4 MiB boundary
[[fault]]
name    = "upper_previous_plus"
patch   = "tests/cases/faults/fix_upper_previous_plus.patch"
command = "make directed-check"
says    = "CHECK directed FAIL"
