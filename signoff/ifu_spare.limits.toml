# ----------------------------------------------------------------------------
# ifu_spare.limits.toml
# Specification limits of the 850 MHz block with spare cells
# ----------------------------------------------------------------------------
#
# The block is laid out anew at 850 MHz from the RTL of release 1.2, with
# spare cells placed for later metal-only changes. It drops into the core's
# floorplan in place of the released block, so its ports, pins, pin order
# and outline equal the released layout's. Every other limit is the block's.

include = ["signoff/ifu.limits.toml"]

# Drop-in outline and pins
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
