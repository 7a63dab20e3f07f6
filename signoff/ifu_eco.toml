# ============================================================================
# ifu_eco.toml
# Sign-off configuration of the fetch unit ECO
# ============================================================================

include = ["signoff/ifu_eco.limits.toml", "signoff/ifu.sources.toml", "signoff/ifu.common.toml", "signoff/ifu.modes.toml"]
name     = "ifu_eco"
design   = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build   = "build/ifu_eco"
start   = "build/ifu"
sources = "signoff/ifu.sources.toml"

[files]
synth = "$build/synth/ifu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The list of exceptions is written by scripts/eco_except.py from the patch
# report (make eco-except), and make eco-checks compares it with the patch.
[frozen]
except = [
    "_38073_",
    "_45953_",
    "_45959_",
    "_47712_",
    "_47715_",
    "_47716_",
    "_53769_",
    "_53771_",
    "_53772_",
    "_53774_",
    "_53776_",
    "_53777_",
    "_53778_",
    "_53779_",
    "_53780_",
    "_53781_",
    "_60122_",
    "_60123_",
    "_60124_",
    "_60125_",
    "_60126_",
    "_60127_",
    "_60128_",
    "_60129_",
    "_60130_",
    "_60131_",
    "_60132_",
    "_60145_",
    "_60149_",
    "_60151_",
    "_60158_",
    "_60160_",
    "_60162_",
    "_60163_",
    "_60164_",
    "_60336_",
    "_60337_",
    "load_slew146473",
    "rebuffer152688",
    "rebuffer152851",
    "remap153685",
    "remap156079",
    "remap156168",
    "u_fetch_target_queue.release_held$_SDFF_PP0_",
]
start  = "$start/6_final.def"
reason = "the layout of release 1.1 is handed off, so its outline, ports, pins, cell places and clock tree stay; the cells listed are the start cells that the patch removes, since the change left their outputs without loads, and the flop release_held, which the change adds to the clock tree"
