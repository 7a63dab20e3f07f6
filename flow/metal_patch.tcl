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

# refill_owed's D is the AO221 _60115_: refill_start & A2 | B1 & B2 | C. With
# refill_start at 1 its value is A2 (_34674_), which is core ready and no
# drop, and its cone holds no refill_start. The new next state is
#   miss_start & ready & no drop | old next state & refill_owed
# where refill_start's D (_34737_) is miss_start & ready, and the old next
# state with refill_owed at 1 is ready & no drop. One spare AO22 takes it.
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
    owed_from_miss/B1                      u_next_select.refill_owed$_DFFE_PP_/D
    owed_from_miss/B2                      _38074_/Y
    u_next_select.refill_owed$_DFFE_PP_/D  owed_from_miss/Y
}

# ----------------------------------------------------------------------------
# Request port closed at 14 owed responses
# ----------------------------------------------------------------------------

# owed_ok's D is the inverse of the AND4 _41424_, whose C input (_16071_) is
# ready & owed_next[0] and whose other inputs give ready & owed_next[3:1] at
# 7. Input C takes input A's net, so the AND4 reads owed_next at 14 or 15.
lappend metal_connections \
    _41424_/C                              _41424_/A
