# ----------------------------------------------------------------------------
# ifu_tall.limits.toml
# Specification limits of the derivative on a tall outline
# ----------------------------------------------------------------------------
#
# The derivative keeps the block's RTL, function, clocks, budgets, overlay
# and macros, and is laid out anew for a core variant whose floorplan gives
# the block a slot one and a half times as tall as it is wide, at the same
# utilisation. Every port stays on the edge that it has in the released
# block, in the same order along that edge; the pins' places and the outline
# are new. Every other limit is the block's.

include = ["signoff/ifu.limits.toml"]

# Same ports, each on its edge in the released order
[frozen]
keep = ["ports", "pin_order"]
