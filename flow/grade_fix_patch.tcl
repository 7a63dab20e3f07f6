# ============================================================================
# grade_fix_patch.tcl
# Functional patch of release 1.9 on the grade's ECO
# ============================================================================

# The patch is written by hand in the cells and nets of release 1.6's routed
# ECO, which were found by querying its netlist. It holds only for the layout
# that grade-fix-start-check identifies by its DEF's checksum, and the
# equivalence proof judges it against the changed RTL's synthesis. Every SDFH
# flop has only QN, so each new flop keeps its register's polarity and its
# readers take QN or an inverter of it.

set eco_new_instances {}
set eco_new_flops     {}
set eco_new_nets      {}
set eco_connections   {}
set eco_removed_instances {}
set eco_sites         {}

# ----------------------------------------------------------------------------
# Way-find mark in next_select
# ----------------------------------------------------------------------------

# saved_found loads 0 in reset, !tag_write on find_compare and else
# saved_found && saved_valid && !tag_write. tag_write is the AO21 _39143_
# (_12956_), which also drives the tag macros' write enables and covers the
# other write term. find_compare is a state decode whose inverse is
# net159297, the buffer of it whose loads stand by the state flops; its other
# buffer, net159298, feeds loads 15 um east, which would draw the new cells
# there. The inverted reset is net157243, whose buffer stands by the state
# flops too. So D = NOR3(!reset_n, tag_write, !(find_compare | found &&
# valid)), the last term an OA21 of both flops' QN (saved_valid's is
# _08216_).
#
# f1_found_mark loads reset_n && find_compare, or reset_n && in_run &&
# saved_valid && saved_found. The AND3 _45005_ already gives the three
# terms other than saved_found, and its inverter _45006_ (_18885_) the
# inverse, so one OAI22 serves: !((!reset_n | !find_compare) & (_18885_ |
# saved_found's QN)).
#
# Both flops take the free clock beside the state flops, f1_found_mark that of
# f1_page_mark and saved_found that of saved_valid.
lappend eco_new_flops \
    {u_next_select.saved_found$_DFF_P_   u_next_select.saved_valid$_DFFE_PP_} \
    {u_next_select.f1_found_mark$_DFF_P_ u_next_select.f1_page_mark$_DFF_P_}

lappend eco_new_instances \
    {eco_found_clear OA21x2_ASAP7_75t_R} \
    {eco_found_keep  NOR3x1_ASAP7_75t_R} \
    {eco_found_issue OAI22x1_ASAP7_75t_R}

lappend eco_new_nets \
    eco_net_saved_found \
    eco_net_found_clear \
    eco_net_found_keep \
    eco_net_f1_found \
    eco_net_found_issue

lappend eco_connections \
    {u_next_select.saved_found$_DFF_P_   QN eco_net_saved_found} \
    {eco_found_clear                     A1 eco_net_saved_found} \
    {eco_found_clear                     A2 _08216_} \
    {eco_found_clear                     B  net159297} \
    {eco_found_clear                     Y  eco_net_found_clear} \
    {eco_found_keep                      A  net157243} \
    {eco_found_keep                      B  _12956_} \
    {eco_found_keep                      C  eco_net_found_clear} \
    {eco_found_keep                      Y  eco_net_found_keep} \
    {u_next_select.saved_found$_DFF_P_   D  eco_net_found_keep} \
    {u_next_select.f1_found_mark$_DFF_P_ QN eco_net_f1_found} \
    {eco_found_issue                     A1 net157243} \
    {eco_found_issue                     A2 net159297} \
    {eco_found_issue                     B1 _18885_} \
    {eco_found_issue                     B2 eco_net_saved_found} \
    {eco_found_issue                     Y  eco_net_found_issue} \
    {u_next_select.f1_found_mark$_DFF_P_ D  eco_net_found_issue}

# ----------------------------------------------------------------------------
# Mark through F2 to F4 in address_check
# ----------------------------------------------------------------------------

# Each stage takes the free clock of the valid flop of its own stage. An
# inverter of the stage before gives D, so that every flop holds the mark
# itself, and its delay keeps hold on these short flop-to-flop paths.
lappend eco_new_flops \
    {u_address_check.f2_found_mark$_DFF_P_ u_address_check.f2_valid$_DFF_P_} \
    {u_address_check.f3_found_mark$_DFF_P_ u_address_check.f3_valid$_DFF_P_} \
    {u_address_check.f4_found_mark$_DFF_P_ u_address_check.f4_valid$_DFF_P_}

lappend eco_new_instances \
    {eco_f2_found INVx1_ASAP7_75t_R} \
    {eco_f3_found INVx1_ASAP7_75t_R} \
    {eco_f4_found INVx1_ASAP7_75t_R}

lappend eco_new_nets \
    eco_net_f2_found_d \
    eco_net_f2_found \
    eco_net_f3_found_d \
    eco_net_f3_found \
    eco_net_f4_found_d \
    eco_net_f4_found

lappend eco_connections \
    {eco_f2_found                           A  eco_net_f1_found} \
    {eco_f2_found                           Y  eco_net_f2_found_d} \
    {u_address_check.f2_found_mark$_DFF_P_ D  eco_net_f2_found_d} \
    {u_address_check.f2_found_mark$_DFF_P_ QN eco_net_f2_found} \
    {eco_f3_found                           A  eco_net_f2_found} \
    {eco_f3_found                           Y  eco_net_f3_found_d} \
    {u_address_check.f3_found_mark$_DFF_P_ D  eco_net_f3_found_d} \
    {u_address_check.f3_found_mark$_DFF_P_ QN eco_net_f3_found} \
    {eco_f4_found                           A  eco_net_f3_found} \
    {eco_f4_found                           Y  eco_net_f4_found_d} \
    {u_address_check.f4_found_mark$_DFF_P_ D  eco_net_f4_found_d} \
    {u_address_check.f4_found_mark$_DFF_P_ QN eco_net_f4_found}

# ----------------------------------------------------------------------------
# Marked block delivered in icache
# ----------------------------------------------------------------------------

# The term of verify_deliver inside f4_live is the AO32 _44730_ (_18605_):
# the tag match from the I-TLB's PPN on its A pins, 1,040 ps at SS and the
# block's latest input here, and on B1 and B2 the buffered stop term
# marked || f4_response && itlb_resp_fault (net175508), at 964 ps. The
# instruction queue's count has a second copy of the inverted term, the
# AOI21 remap176886, whose A1 takes the stop term's inverse (net175743).
# The mark, qualified by f4_tag_good, joins the stop term on both, on the
# early side, so the tag match passes no new gate: a NAND2 of net175743 and
# !(f4_found_mark && f4_tag_good) drives B1 and B2, and its inverter A1.
# That inverse is an OR2 of both flops' QN, f4_tag_good's being _08270_.
# Its flop stands 38 um north-east of the AO32, so the OR2 takes the long
# wire on the registers' early path, and the NAND2 stays by the AO32.
# verify_stop keeps net175508 and so stays as it was.
lappend eco_new_instances \
    {eco_found_good     OR2x2_ASAP7_75t_R} \
    {eco_deliver_found  NAND2x1_ASAP7_75t_R} \
    {eco_deliver_missed INVx1_ASAP7_75t_R}

lappend eco_new_nets \
    eco_net_found_bad \
    eco_net_deliver_found \
    eco_net_deliver_missed

lappend eco_connections \
    {eco_found_good     A  eco_net_f4_found} \
    {eco_found_good     B  _08270_} \
    {eco_found_good     Y  eco_net_found_bad} \
    {eco_deliver_found  A  net175743} \
    {eco_deliver_found  B  eco_net_found_bad} \
    {eco_deliver_found  Y  eco_net_deliver_found} \
    {_44730_            B1 eco_net_deliver_found} \
    {_44730_            B2 eco_net_deliver_found} \
    {eco_deliver_missed A  eco_net_deliver_found} \
    {eco_deliver_missed Y  eco_net_deliver_missed} \
    {remap176886        A1 eco_net_deliver_missed}

# ----------------------------------------------------------------------------
# Dropped counter read in ahb_registers
# ----------------------------------------------------------------------------

# counter_dropped loads take_baseline while counter_request_clk differs from
# counter_taken, and holds otherwise. The request's synchroniser and
# counter_taken give their QN (_08296_ and _08297_), the inverse of
# take_baseline is _13448_, so D = AOI22(differ, !take_baseline, equal,
# counter_dropped's QN). The flop takes counter_taken's clock.
#
# The bus side's ERROR branch condition is built on the inverted
# core_running_hclk, the synchroniser's QN _08227_, in three places: the AO21
# _57180_, the AND2 _57183_ through the inverter _35756_ (_09942_), and the
# AO32 _61649_ through the inverter rebuffer167822 (net167714). Those pins
# take core_running_hclk && !(counter_done && counter_dropped) instead, so
# that a refused read takes the branch. counter_done is the NOR2 _39625_
# (_13444_), which holds crossing_wait. The other readers of
# core_running_hclk (refuse_access, counter_ask and the status word) keep it.
lappend eco_new_flops \
    {u_ahb_registers.counter_dropped$_DFFE_PP_ u_ahb_registers.counter_taken$_DFF_P_}

lappend eco_new_instances \
    {eco_counter_differ  XOR2x1_ASAP7_75t_R} \
    {eco_counter_equal   XNOR2x1_ASAP7_75t_R} \
    {eco_counter_mark    AOI22x1_ASAP7_75t_R} \
    {eco_counter_dropped INVx1_ASAP7_75t_R} \
    {eco_core_stopped    AO21x1_ASAP7_75t_R} \
    {eco_core_kept       INVx1_ASAP7_75t_R}

lappend eco_new_nets \
    eco_net_counter_differ \
    eco_net_counter_equal \
    eco_net_counter_mark \
    eco_net_dropped_inverse \
    eco_net_dropped \
    eco_net_core_stopped \
    eco_net_core_kept

lappend eco_connections \
    {eco_counter_differ                         A  _08297_} \
    {eco_counter_differ                         B  _08296_} \
    {eco_counter_differ                         Y  eco_net_counter_differ} \
    {eco_counter_equal                          A  _08297_} \
    {eco_counter_equal                          B  _08296_} \
    {eco_counter_equal                          Y  eco_net_counter_equal} \
    {u_ahb_registers.counter_dropped$_DFFE_PP_ QN eco_net_dropped_inverse} \
    {eco_counter_mark                           A1 eco_net_counter_differ} \
    {eco_counter_mark                           A2 _13448_} \
    {eco_counter_mark                           B1 eco_net_counter_equal} \
    {eco_counter_mark                           B2 eco_net_dropped_inverse} \
    {eco_counter_mark                           Y  eco_net_counter_mark} \
    {u_ahb_registers.counter_dropped$_DFFE_PP_ D  eco_net_counter_mark} \
    {eco_counter_dropped                        A  eco_net_dropped_inverse} \
    {eco_counter_dropped                        Y  eco_net_dropped} \
    {eco_core_stopped                           A1 _13444_} \
    {eco_core_stopped                           A2 eco_net_dropped} \
    {eco_core_stopped                           B  _08227_} \
    {eco_core_stopped                           Y  eco_net_core_stopped} \
    {eco_core_kept                              A  eco_net_core_stopped} \
    {eco_core_kept                              Y  eco_net_core_kept} \
    {_57180_                                    A1 eco_net_core_stopped} \
    {_57183_                                    A  eco_net_core_kept} \
    {_61649_                                    A2 eco_net_core_stopped} \
    {_61649_                                    A3 eco_net_core_stopped}
