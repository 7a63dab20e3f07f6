# ============================================================================
# metal_patch.tcl
# Metal-only patch of release 1.5 on the base's routed netlist
# ============================================================================

# The patch is written by hand in the routed base's own cells and nets, as a
# metal fix is. It holds only for the base that metal-start-check identifies
# by its DEF's checksum, and the equivalence proof of the next stage judges
# it against the changed RTL's synthesis.

# Registers whose next state changes
set metal_registers {
    u_next_select.refill_owed$_DFFE_PP_
    u_icache.owed_ok$_DFF_P_
}

# ----------------------------------------------------------------------------
# Restart owed from the miss
# ----------------------------------------------------------------------------

# refill_owed's D is the AO221 _60115_: refill_start & A2 | B1 & B2 | C.
# Input A2 (_34674_) is core ready and no drop, and its cone holds no
# refill_start; refill_start's D (_34737_) is miss_start & ready, and the
# inverter _38074_ gives refill_owed. The new next state
#   ready & no drop & (miss_start | refill_owed)
# takes one spare AO22, and the AO221 is left with its output open. Fed from
# the old next state instead, the AO22 cost the AO221's latest input 47 ps
# and left 24.5 ps of setup.
set metal_spares {
    owed_from_miss AO22x1_ASAP7_75t_R {
        u_next_select.refill_owed$_DFFE_PP_/D
        u_next_select.refill_start$_SDFF_PP0_/D
        _60115_/A2
        _38074_/Y
    }
}

set metal_connections {
    owed_from_miss/A1                      u_next_select.refill_start$_SDFF_PP0_/D
    owed_from_miss/A2                      _60115_/A2
    owed_from_miss/B1                      _38074_/Y
    owed_from_miss/B2                      _60115_/A2
    u_next_select.refill_owed$_DFFE_PP_/D  owed_from_miss/Y
}

set metal_open_outputs {
    _60115_/Y
}

# ----------------------------------------------------------------------------
# Request port closed at 14 owed responses
# ----------------------------------------------------------------------------

# owed_ok's D is the inverse of the AND4 _41424_, whose C input (_16071_) is
# ready & owed_next[0] and whose other inputs give ready & owed_next[3:1] at
# 7. Input C takes input A's net, so the AND4 reads owed_next at 14 or 15.
lappend metal_connections \
    _41424_/C                              _41424_/A
