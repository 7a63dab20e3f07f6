# ----------------------------------------------------------------------------
# ifu_eco.limits.toml
# Specification limits of an engineering change on the released fetch unit
# ----------------------------------------------------------------------------
#
# An engineering change order (ECO) is signed off against every limit of the
# block, and against its start: the routed database of the release that it
# changes. The outline, the ports, the pin shapes and their order, the place of
# every cell of the start and the clock tree stay as they were, so that the
# core's floorplan, abstract and clock budget need no change. A cell that the
# change removes, or a flop that it adds to the tree, is listed by name, with
# its reason, in the change's own configuration.

include = ["signoff/ifu.limits.toml"]

[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
