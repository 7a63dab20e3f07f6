# ============================================================================
# ifu.toml
# Sign-off configuration of the fetch unit
# ============================================================================

include = ["signoff/ifu.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml"]
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"
