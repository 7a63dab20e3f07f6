# ============================================================================
# ifu_metal.toml
# Sign-off configuration of the metal-only changes on the base
# ============================================================================

include  = ["signoff/ifu_metal.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml",
            "signoff/ifu.fix.toml"]
name     = "ifu_metal"
design   = "fix/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_metal_fix"
start   = "build/ifu_spare"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The base's routed DEF, which the build of the base checks by sha256. Both
# changes route on M2 to M4, so the masks from V4 up, with the clock trunks
# on M6 and M7 and the supply mesh, stay the base's. Release 1.9's change
# clocks six spare flops from leaves of the free clock.
[frozen]
start  = "$start/6_final.def"
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_38_0", "spare_38_1", "spare_7_0", "spare_7_1", "spare_13_1", "spare_4_1"]
reason = "the base's cells, fill and spares keep their masters and places, so that only metal masks change; the spare flops listed are new sinks of the free clock's leaves, joined in metal, that hold saved_found, the way-find mark from F1 to F4 and counter_dropped of release 1.9"

# ----------------------------------------------------------------------------
# Directed tests of the change
# ----------------------------------------------------------------------------

# Release 1.4's RTL fails each test at its fault (tb/README.rst, section 10).
[[extra_bench]]
top      = "redirect_miss_tb"
files    = ["tests/redirect_miss/redirect_miss_tb.sv"]
plusargs = ["+seed=1", "+part=resteer +seed=2"]

[[extra_bench]]
top      = "itlb_owed_tb"
files    = ["tests/itlb_owed/itlb_owed_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Fetch under a refusing or walking I-TLB, and the way-find mark's safety
# cases (tests/itlb_rhythm and tests/found_mark)
[[extra_bench]]
top      = "itlb_rhythm_tb"
files    = ["tests/itlb_rhythm/itlb_rhythm_tb.sv"]
plusargs = ["+part=rhythm +seed=1", "+part=third +seed=2", "+part=walk +seed=3"]

[[extra_bench]]
top      = "found_mark_tb"
files    = ["tests/found_mark/found_mark_tb.sv"]
plusargs = ["+part=wait +seed=1", "+part=flush +seed=2", "+part=refill +seed=3", "+part=resteer +seed=4",
            "+part=fault +seed=5", "+part=upset +seed=6"]

# Direct targets across a 4 MiB boundary (tests/far_target)
[[extra_bench]]
top      = "far_target_tb"
files    = ["tests/far_target/far_target_tb.sv"]
plusargs = ["+part=trained +seed=1", "+part=resteer +seed=2"]

# Each fault puts one line of release 1.4 or 1.8 back into release 1.9's RTL,
# and the directed tests or the counter read check must fail on it. The
# sign-off's bench check runs the design's own runs only, so the tests run as
# an own command.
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
