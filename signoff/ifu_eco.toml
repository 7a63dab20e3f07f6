# ============================================================================
# ifu_eco.toml
# Sign-off configuration of the fetch unit ECO
# ============================================================================

include = ["signoff/ifu_eco.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml"]
name     = "ifu_eco"
design   = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build = "build/ifu_eco"
start = "build/ifu"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.def"
reason = "the layout of release 1.1 is handed off: outline, ports, pins, cell places and clock tree stay"
