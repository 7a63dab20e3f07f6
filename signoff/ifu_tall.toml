# ============================================================================
# ifu_tall.toml
# Sign-off configuration of the derivative on a tall outline
# ============================================================================

include  = ["signoff/ifu_tall.limits.toml", "signoff/ifu_tall.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml", "signoff/ifu.fix.toml"]
name     = "ifu_tall"
design   = "fix/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_tall"
start   = "build/ifu_spare"
sources = "signoff/ifu_tall.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Release 1.4's routed DEF, which the build of the base checks by sha256,
# gives the ports and their order along each edge that the derivative keeps.
[frozen]
start  = "$start/6_final.def"
reason = "the derivative takes the block's place in a core variant with a taller slot, so each port keeps its edge and its order along it, as in release 1.4's base"

# ----------------------------------------------------------------------------
# Directed tests of releases 1.5, 1.6 and 1.9
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "redirect_miss_tb"
files    = ["tests/redirect_miss/redirect_miss_tb.sv"]
plusargs = ["+seed=1", "+part=resteer +seed=2"]

[[extra_bench]]
top      = "itlb_owed_tb"
files    = ["tests/itlb_owed/itlb_owed_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top      = "flush_miss_tb"
files    = ["tests/flush_miss/flush_miss_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top      = "fault_reset_tb"
files    = ["tests/fault_reset/fault_reset_tb.sv"]
plusargs = ["+seed=1", "+part=owed +seed=2"]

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

# ----------------------------------------------------------------------------
# Faults of releases 1.4 and 1.8
# ----------------------------------------------------------------------------

# Each fault puts one line of an earlier release back into the RTL of
# release 1.9, and the directed tests or the counter read check must fail on
# it.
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
