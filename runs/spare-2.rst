.. ===========================================================================
.. spare-2.rst
.. Record of the closure of the base with spares
.. ===========================================================================

==============================================
spare-2: the base with spares, closure
==============================================

1. Runs
=======

Signoff-13 passed every check of the layout of spare-1 but the record, and
its own checks failed the insertion delay (329.5 ps against 325 ps), with the
spare flops on the tree (runs/signoff-13.rst). The layouts below each took
one well-founded change from ``make BASE=spare views``. Slacks are the flow's
own, setup at SS and hold at FF, in ps.

=====  =====================================  ======  ======  =====  ==================================
Trial  Change                                 Place   Setup   Hold   Outcome
=====  =====================================  ======  ======  =====  ==================================
i      spare flops' clock pins tied           -12.9   +48.1   +9.1   tag macro's hold room 0.9 times
                                                                     its need; legalization had spread
                                                                     two clusters into it
j      footprints 1.08 um from hard boxes,    +33.2   --      --     no cluster fits between the NLP
       then five rows                                                and tag macros; with five rows the
                                                                     hold room was 0.8 and the reach
                                                                     25.3 um
k      clusters fixed on legal sites at       -52.9   +34.5   +9.0   floorplan checks pass; setup short
       once, hold strips at 40%                                      of +50
l      SLVT in setup repair                   +64.6   +55.7   +8.4   a leaf net of ``clk`` strayed below
                                                                     M6 for three rounds; held buffers
                                                                     fixed it in the second
m      inputs buffered at their pins          +64.6   +49.1   +10.0  every check passes (section 3)
=====  =====================================  ======  ======  =====  ==================================

A layout with the fixed clusters at the block's strip density of 50% and no
SLVT, run beside trial l, gave +44.9 ps and left the first tag macro 0.8 times
its hold room, so the lower density stays.

2. Causes and fixes
===================

Trial i: the base's netlist places the return stack's entries before the pins
of ``u_icache.g_tag[0]``, 439 cells in its strip against 247 in release 1.1,
and clusters in the narrow channel beside it pushed more logic in. Clusters
are now laid out on the rows' sites, clear of taps and of each other, and
fixed before repair (trial k), so that legalization moves the logic round
them and never spreads a cluster. Global placement of the base holds the hold
strips to 40%, which left the tightest macro 1.5 times its need.

Trial k: the lower density took the FTQ class at placement from +64.8 to
-52.9 ps. The base's setup repair may take SLVT, as the grade's does, and the
routed layout kept +55.7 ps with 2.83% of its cells SLVT (trial l).

Trial l: ``clknet_leaf_1_clk_root`` joined a gate's feed buffer 1.3 um away on
M3. The ECO stage moved the leaf buffer, but the legalizer put it back into
its old site, the only free one near, in each round. From the second round a
moved buffer is now held at the nearest site clear of fixed cells and a spread
from the net's other cells, and its neighbours make way::

   trunk nets off the trunk layers: clknet_leaf_1_clk_root hclk_root
   trunk round 1: clknet_leaf_1_clk_root clknet_1_1__f_clk_root
   trunk round 2:

The first round is as before, so the grade's layout, which needs one round, is
unchanged.

Trial l passed the sign-off (signoff-14) and every own check but the views'
check, which read the hold of ``rfl_beat_data[6]`` at SS 2.69 ps apart from
the block, over its 2 ps bound::

   SS     refill  input   hold      51.362    54.051       2.69    0.00  over   rfl_beat_data[6] -> u_icache.beat[6]$_DFFE_PP_/D
   CHECK liberty FAIL 2.69ps difference<=2.0ps

That input's only load was a buffer 69 um from its pin, and the view lumps
the wire into the pin's capacitance (11.3 fF). Trial m gives each input whose
only load lies farther than 10 um from its pin a buffer at the pin, in the
tree stage (128 inputs), and the check then read 0.51 ps.

3. Result
=========

Signoff-14 judged trial l and signoff-15 trial m, both with ``--record``.
Signoff-15 passed every check::

   PASS  frozen       4 of 4 items passed, 411 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  sdc          23 of 23 items passed, 1266 s
   SIGNOFF PASS ifu_spare: 30 passed; not applicable: antenna, levels, faults, record

and ``make spare-checks`` passed every own check on its layout::

   CHECK clock_tree PASS transition=47.1ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 323.3ps insertion<=325.0ps
   CHECK slvt_share PASS 3.19% 25.0%
   CHECK idle_power PASS 11.18% 15.0%
   CHECK liberty PASS 0.51ps difference<=2.0ps
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0

The floorplan check's spare items, run on the routed DEF as well, gave a share
of 2.15% (1,040 spares for 48,336 logic cells) and every logic cell within
22.3 um of the farthest cell of a complete cluster. The figures of the three
sign-offs are listed below.

=================================  ==========  ==========  ==========
Figure                             signoff-13  signoff-14  signoff-15
=================================  ==========  ==========  ==========
Setup slack, func, SS (ps)         +61.4       +58.8       +52.7
Hold slack, func, FF (ps)          +9.6        +8.4        +9.8
Power, workload (mW)               118.4       117.6       117.8
Clock power (mW)                   5.59        5.08        5.12
IR drop (%)                        1.59        1.59        1.59
Placed cells, spares in            47,460      50,690      49,444
Clock skew (ps)                    29.1        30.4        30.6
Port registers from their mean     17.3        22.2        18.8
(ps)
Insertion delay at SS (ps)         329.5       324.0       323.3
Idle over full load (%)            12.64       11.05       11.18
=================================  ==========  ==========  ==========

The setup aim of +50 ps and the hold aim of +8 ps are met. The insertion delay
keeps 1.7 ps to the 325 ps that the reserve allows, and the clock transition
2.9 ps to its limit, and both are listed as weak points in *Hairstreak IFU:
release history*, section 13. The
latest sink at SS is the clock pin of ``u_btb.g_way[0]``, as in the grade
before its tree was changed (runs/grade-2.rst).
