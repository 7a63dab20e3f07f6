# ============================================================================
# grade_patch.tcl
# Functional patch of release 1.5 on the routed grade
# ============================================================================

# The patch is written by hand in the routed grade's own cells and nets, which
# were found by querying its netlist. It holds only for the grade that
# grade-eco-start-check identifies by its DEF's checksum, and the equivalence
# proof judges it against the changed RTL's synthesis.

# ----------------------------------------------------------------------------
# Restart owed from the miss
# ----------------------------------------------------------------------------

# refill_owed's D is the AOI21 _61721_: !(A1 & A2 | B). Input A2 is the
# drop, the latest at 1,145 ps at SS. B is the AO32 _44410_,
#   !refill_owed & !refill_start | _13953_ & _13954_,
# so the flag is kept or set from refill_start unless the drop or the second
# term, which holds the reset, clears it. The new B sets it from miss_start,
# refill_start's D:
#   !((refill_owed | miss_start) & !(_13953_ & _13954_))
# miss_start is the AND4 _61668_ of _13368_, the tag match at 1,098 ps, and
# three earlier inputs. That AND4 is a slow RVT gate 31 um from the flag's
# flop, and through it the new path kept 8 ps of setup, so a new AND2 of drive
# 4 joins _13368_ with an AND3 of the other three inputs and drives the long
# wire. The rows around the flop hold no free site that the routed layout
# leaves, and a gate placed by the legalizer went 25 um away, so the OAI21
# that gives B takes the site of the AO32, which it replaces. Both gates on
# the tag match's path take SLVT, as the grade's setup repair gives late
# paths. The inverter for refill_owed, whose flop has only QN, and the NAND2
# of the second term go where the legalizer finds room.
set eco_new_instances {
    {eco_owed_true      INVx1_ASAP7_75t_R}
    {eco_owed_keep      NAND2x1_ASAP7_75t_R}
    {eco_miss_ready     AND3x1_ASAP7_75t_R}
    {eco_miss           AND2x4_ASAP7_75t_SL}
    {eco_owed_from_miss OAI21x1_ASAP7_75t_SL}
}

set eco_new_flops {}

set eco_new_nets {
    eco_net_owed_true
    eco_net_owed_keep
    eco_net_miss_ready
    eco_net_miss
    eco_net_owed_from_miss
}

set eco_connections {
    {eco_owed_true      A  _08276_}
    {eco_owed_true      Y  eco_net_owed_true}
    {eco_owed_keep      A  _13953_}
    {eco_owed_keep      B  _13954_}
    {eco_owed_keep      Y  eco_net_owed_keep}
    {eco_miss_ready     A  _15963_}
    {eco_miss_ready     B  _35542_}
    {eco_miss_ready     C  net169835}
    {eco_miss_ready     Y  eco_net_miss_ready}
    {eco_miss           A  _13368_}
    {eco_miss           B  eco_net_miss_ready}
    {eco_miss           Y  eco_net_miss}
    {eco_owed_from_miss A1 eco_net_miss}
    {eco_owed_from_miss A2 eco_net_owed_true}
    {eco_owed_from_miss B  eco_net_owed_keep}
    {eco_owed_from_miss Y  eco_net_owed_from_miss}
    {_61721_            B  eco_net_owed_from_miss}
}

set eco_removed_instances {
    _44410_
}

set eco_sites {
    {eco_owed_from_miss _44410_}
}

# ----------------------------------------------------------------------------
# Request port closed at 14 owed responses
# ----------------------------------------------------------------------------

# owed_ok's D is the inverse of the AND4 _42232_, whose inputs carry ready
# and owed_next[3:0] at 15. Input B (_16082_) is bit 0, which also feeds
# owed[0]'s D; it takes input A's net, so that the gate reads owed_next at 14
# or 15. No cell is left without a load.
lappend eco_connections \
    {_42232_ B _16081_}
