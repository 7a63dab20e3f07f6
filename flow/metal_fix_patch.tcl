# ============================================================================
# metal_fix_patch.tcl
# Metal-only patch of release 1.9 on release 1.5's change
# ============================================================================

# The patch is written by hand in the cells and nets of release 1.5's routed
# change, which metal-fix-start-check identifies by its DEF's checksum. It
# uses spare cells alone. The equivalence proof of the next stage judges it
# against the mended RTL's synthesis.

# Registers whose next state changes
set metal_registers {
    u_next_select.restart_pending$_DFF_P_
    u_instruction_queue.count\[0\]$_DFFE_PP_
    u_instruction_queue.count\[1\]$_DFFE_PP_
    u_instruction_queue.count\[2\]$_DFFE_PP_
    u_instruction_queue.decode_valid$_DFFE_PP_
    u_instruction_queue.tail\[0\]$_DFFE_PP_
    u_instruction_queue.tail\[1\]$_DFFE_PP_
    u_ahb_registers.bus_error$_DFFE_PP_
    u_ahb_registers.bus_ready$_DFFE_PP_
    u_ahb_registers.read_source\[0\]$_DFFE_PP_
    u_ahb_registers.read_source\[1\]$_DFFE_PP_
    u_ahb_registers.read_source\[2\]$_DFFE_PP_
    u_ahb_registers.write_flush$_DFFE_PP_
}

# Registers that only the mended RTL has, each built from a spare flop
set metal_new_registers {
    u_next_select.saved_found$_DFF_P_
    u_next_select.f1_found_mark$_DFF_P_
    u_address_check.f2_found_mark$_DFF_P_
    u_address_check.f3_found_mark$_DFF_P_
    u_address_check.f4_found_mark$_DFF_P_
    u_ahb_registers.counter_dropped$_DFFE_PP_
}

set metal_spares       {}
set metal_connections  {}
set metal_open_outputs {}
set metal_net_names    {}
set metal_branches     {}

# ----------------------------------------------------------------------------
# Saved way-find mark
# ----------------------------------------------------------------------------

# A spare flop has no reset, so the synchronous reset is taken into D. The
# flop holds saved_found itself, and QN gives its complement to both gates.
#   load_slew141386  !reset_n                 _36540_  !find_compare
#   load_slew140112  !saved_valid             load_slew143629  tag_write
# The OA332 gives !(reset_n & (find_compare | saved_found & saved_valid)) as
# (!reset_n | !saved_found | !saved_valid) & (!reset_n | !find_compare), with
# the second group twice, and the NOR2 clears it on a tag write. The nets
# are those nearest the cluster, so that no branch takes a weak driver past
# the slew limit.
lappend metal_spares {*}{
    saved_found_clear OA332x1_ASAP7_75t_R {load_slew141386/Y load_slew140112/Y _36540_/Y}
    saved_found_next  NOR2x1_ASAP7_75t_R  {saved_found_clear/Y load_slew143629/Y}
    saved_found       DFFHQNx1_ASAP7_75t_R {saved_found_next/Y}
}

lappend metal_connections {*}{
    saved_found_clear/A1 load_slew141386/Y
    saved_found_clear/A2 saved_found/QN
    saved_found_clear/A3 load_slew140112/Y
    saved_found_clear/B1 load_slew141386/Y
    saved_found_clear/B2 _36540_/Y
    saved_found_clear/C1 load_slew141386/Y
    saved_found_clear/C2 _36540_/Y
    saved_found_next/A   saved_found_clear/Y
    saved_found_next/B   load_slew143629/Y
    saved_found/D        saved_found_next/Y
}

# ----------------------------------------------------------------------------
# Way-find mark from F1 to F4
# ----------------------------------------------------------------------------

# f1_found_mark loads reset_n & (find_compare | in_run & saved_valid &
# saved_found), since find_compare and in_run are states of one register.
# _41100_ gives !(reset_n & in_run & saved_valid), and the OA222 the
# complement of the next mark, with its B and C groups both !reset_n |
# !find_compare. The F1 flop thus holds the mark inverted, and each later
# flop takes the QN of the one before it, so F2 and F4 hold it true and F3
# inverted. The QN of F4 is then !f4_found_mark.
# F1 stands by the next-set select, and F2 and F4 by f4_tag_good's flop, a
# cluster apart, and F3 in a third cluster. A flop's QN cannot drive the
# 20 to 35 um between clusters within the slew limit, so each stage drives
# the next through its cluster's AND2x2, with both inputs on the QN. The
# buffers also keep the hold margin of these short paths.
lappend metal_spares {*}{
    f1_found_clear OA222x2_ASAP7_75t_R  {_41100_/Y _36540_/Y saved_found/QN}
    f1_found_mark  DFFHQNx1_ASAP7_75t_R {f1_found_clear/Y}
    f1_found_drive AND2x2_ASAP7_75t_R   {f1_found_mark/QN}
    f2_found_mark  DFFHQNx1_ASAP7_75t_R {u_icache.f4_tag_good$_DFF_P_/QN _36700_/B}
    f4_found_mark  DFFHQNx1_ASAP7_75t_R {u_icache.f4_tag_good$_DFF_P_/QN _36700_/B}
    f2_found_drive AND2x2_ASAP7_75t_R   {f2_found_mark/QN}
    f3_found_mark  DFFHQNx1_ASAP7_75t_R {f2_found_drive/Y f4_found_mark/D}
    f3_found_drive AND2x2_ASAP7_75t_R   {f3_found_mark/QN}
}

lappend metal_connections {*}{
    f1_found_clear/A1 _41100_/Y
    f1_found_clear/A2 saved_found/QN
    f1_found_clear/B1 load_slew141386/Y
    f1_found_clear/B2 _36540_/Y
    f1_found_clear/C1 load_slew141386/Y
    f1_found_clear/C2 _36540_/Y
    f1_found_mark/D   f1_found_clear/Y
    f1_found_drive/A  f1_found_mark/QN
    f1_found_drive/B  f1_found_mark/QN
    f2_found_mark/D   f1_found_drive/Y
    f2_found_drive/A  f2_found_mark/QN
    f2_found_drive/B  f2_found_mark/QN
    f3_found_mark/D   f2_found_drive/Y
    f3_found_drive/A  f3_found_mark/QN
    f3_found_drive/B  f3_found_mark/QN
    f4_found_mark/D   f3_found_drive/Y
}

# ----------------------------------------------------------------------------
# Delivery of a marked block
# ----------------------------------------------------------------------------

# verify_deliver's AOI21 _36700_ takes the I-TLB tag match on A1 and A2 and,
# on B, the NAND2 _36699_ (f4_page_mark | f4_response & itlb_resp_fault |
# f4_access_mark), which also feeds verify_stop, which must not see the mark.
# B takes an OR2x2 of that net and of f4_found_mark & f4_tag_good, which a
# NOR2 forms from both flops' QN. The mark thus joins where the late I-TLB
# inputs have most slack (B has about 80 ps more than A1 and A2), and the
# OR2x2 drives the 26 um back to the AOI21.
lappend metal_spares {*}{
    found_tag      NOR2x1_ASAP7_75t_R {f4_found_mark/QN u_icache.f4_tag_good$_DFF_P_/QN}
    deliver_marked OR2x2_ASAP7_75t_R  {found_tag/Y _36699_/Y _36700_/B}
}

lappend metal_connections {*}{
    found_tag/A      f4_found_mark/QN
    found_tag/B      u_icache.f4_tag_good$_DFF_P_/QN
    deliver_marked/A _36699_/Y
    deliver_marked/B found_tag/Y
    _36700_/B        deliver_marked/Y
}

# ----------------------------------------------------------------------------
# Counter read that the core side did not take
# ----------------------------------------------------------------------------

# counter_dropped loads take_baseline while the synchronised request differs
# from counter_taken. No net holds that difference, so a spare XOR2 forms it
# from the two flops' QN. The flop holds the mark inverted, and its QN net
# carries the mark under the RTL register's name, which the sign-off's
# crossing entry names.
#   _37941_  !take_baseline
lappend metal_spares {*}{
    counter_taking  XOR2x2_ASAP7_75t_R  {u_ahb_registers.u_counter_request_sync.second_stage$_DFF_P_/QN u_ahb_registers.counter_taken$_DFF_P_/QN}
    dropped_held    NOR2x1_ASAP7_75t_R  {counter_taking/Y}
    dropped_next    AO21x1_ASAP7_75t_R  {counter_taking/Y dropped_held/Y _37941_/Y}
    counter_dropped DFFHQNx1_ASAP7_75t_R {dropped_next/Y}
}

lappend metal_connections {*}{
    counter_taking/A  u_ahb_registers.u_counter_request_sync.second_stage$_DFF_P_/QN
    counter_taking/B  u_ahb_registers.counter_taken$_DFF_P_/QN
    dropped_held/A    counter_taking/Y
    dropped_held/B    counter_dropped/QN
    dropped_next/A1   counter_taking/Y
    dropped_next/A2   _37941_/Y
    dropped_next/B    dropped_held/Y
    counter_dropped/D dropped_next/Y
}

# The bus side reads the mark through the cluster's OR2x2, whose output net
# bears the synthesised register's name. The sign-off's comparisons pair
# registers by name where they can, and a flop without reset that loads only
# on a counter read is found by no other means: the QN net's name pairs it
# with the RTL's register, and the OR2's with the synthesis's.
lappend metal_spares {*}{
    dropped_bus OR2x2_ASAP7_75t_R {counter_dropped/QN}
}

lappend metal_connections {*}{
    dropped_bus/A counter_dropped/QN
    dropped_bus/B counter_dropped/QN
}

lappend metal_net_names {*}{
    counter_dropped/QN u_ahb_registers.counter_dropped
    dropped_bus/Y      u_ahb_registers.counter_dropped$_DFFE_PP_
}

# The bus side ends a read in ERROR when crossing_wait & (!core_running_hclk
# | counter_done & counter_dropped). Read as core_running_hclk &
# !(counter_done & counter_dropped), the running state takes the mark in
# every next state of the slave: counter_done needs crossing_wait and
# counter_requested, so outside that case the two agree. The status read
# keeps the synchronised state alone.
#   _37935_  counter_done (the data gate's enable)
#   _38226_/A  crossing_wait & !core_running_hclk    _55374_/B  refuse_access
#   _55379_/A  counter_ask                           _55382_/A1 the crossing_wait branch
lappend metal_spares {*}{
    read_refused AO22x1_ASAP7_75t_R {_37935_/Y dropped_bus/Y _38226_/A _55374_/B}
    read_allowed INVx1_ASAP7_75t_R  {read_refused/Y _55379_/A _55382_/A1}
}

lappend metal_connections {*}{
    read_refused/A1 _37935_/Y
    read_refused/A2 dropped_bus/Y
    read_refused/B1 u_ahb_registers.u_core_running_sync.second_stage$_DFF_P_/QN
    read_refused/B2 u_ahb_registers.u_core_running_sync.second_stage$_DFF_P_/QN
    read_allowed/A  read_refused/Y
    _38226_/A       read_refused/Y
    _55374_/B       read_refused/Y
    _55379_/A       read_allowed/Y
    _55382_/A1      read_allowed/Y
}

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------

# Each flop's clock pin joins the nearest leaf of the free clock.
lappend metal_connections {*}{
    saved_found/CLK     clkbuf_leaf_11_clk_free/Y
    f1_found_mark/CLK   clkbuf_leaf_11_clk_free/Y
    f2_found_mark/CLK   clkbuf_leaf_17_clk_free/Y
    f3_found_mark/CLK   clkbuf_leaf_19_clk_free/Y
    f4_found_mark/CLK   clkbuf_leaf_17_clk_free/Y
    counter_dropped/CLK clkbuf_leaf_25_clk_free/Y
}

# ----------------------------------------------------------------------------
# Wires kept
# ----------------------------------------------------------------------------

# Every start net that only gains pins keeps its wires, and the router adds
# a branch to the new pins. Several of these nets reach M5 and M6, which the
# change must leave as they are, and their old loads keep their timing. The
# running state's QN and _36699_'s output each lose loads and are routed
# anew on M2 to M4, where they lie in the start too.
set rerouted {
    u_ahb_registers.u_core_running_sync.second_stage$_DFF_P_/QN
    _36699_/Y
}
set spare_roles {}
foreach {role master served} $metal_spares {
    lappend spare_roles $role
}
foreach {target source} $metal_connections {
    set owner [lindex [split $source /] 0]
    if {$owner ni $spare_roles && $source ni $metal_branches && $source ni $rerouted} {
        lappend metal_branches $source
    }
}
