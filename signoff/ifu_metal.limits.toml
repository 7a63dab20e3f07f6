# ----------------------------------------------------------------------------
# ifu_metal.limits.toml
# Specification limits of a metal-only change on the 850 MHz base
# ----------------------------------------------------------------------------
#
# A metal-only change is made on the routed base with spare cells, and reuses
# its base layers: every cell of the start, fill and spares included, stays
# with the same master at the same place and orientation, and only wires and
# vias change. Ports, pins, pin order, outline and the clock tree's cells,
# places and sinks stay as they were, so the core's floorplan, abstract and
# clock budget need no change. A spare flop that the change clocks is a new
# sink, listed by name, with its reason, in the change's own configuration.
# Every other limit is the block's.

include = ["signoff/ifu.limits.toml"]

# Base layers and drop-in outline
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
