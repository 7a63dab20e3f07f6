# ============================================================================
# ifu_metal.toml
# Sign-off configuration of the metal-only change on the base
# ============================================================================

include  = ["signoff/ifu_metal.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml"]
name     = "ifu_metal"
design   = "metal/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_metal"
start   = "build/ifu_spare"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The base's routed DEF, which the build of the base checks by sha256. The
# change routes on M2 to M4, so the masks from V4 up, with the clock trunks
# on M6 and M7 and the supply mesh, stay the base's.
[frozen]
start  = "$start/6_final.def"
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the base's cells, fill and spares keep their masters and places, so that only metal masks change"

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

# Each fault puts one of release 1.4's lines back into the changed RTL, and
# the directed tests must fail on it. The sign-off's bench check runs the
# design's own runs only, so the tests run as an own command.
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
