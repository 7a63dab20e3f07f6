# ============================================================================
# ifu_spare.toml
# Sign-off configuration of the base with spare cells
# ============================================================================

include  = ["signoff/ifu_spare.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml"]
name     = "ifu_spare"
design   = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_spare"
start   = "build/ifu"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Release 1.1's routed DEF, which the build of release 1.1 checks by sha256,
# gives the outline, ports, pins and pin order that the base keeps.
[frozen]
start = "$start/6_final.def"
