.. ===========================================================================
.. signoff-13.rst
.. Record of the first sign-off of the base with spares
.. ===========================================================================

=====================================================
signoff-13: the base with spares, first sign-off
=====================================================

1. Run
======

Signoff-13 judged the layout of trial h of run spare-1 (commit d86d0cc,
``make BASE=spare views``) with ``signoff/ifu_spare.toml``, and ``make
spare-checks`` then ran the own checks on it with the sign-off's SS
parasitics. The spare flops' clock pins were on ``clk`` in this layout.

.. figure:: signoff-13.png
   :width: 400

   Routed layout of trial h of spare-1, judged in signoff-13: units in colour,
   the 66 spare clusters in dark green.

2. Results
==========

Every check but the record passed::

   PASS  frozen       4 of 4 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  ir           2 of 2 items passed, 1100 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ifu_spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record fails because ``runs/signoff.csv`` has no row for ``ifu_spare``
before a run with ``--record``. The main figures were the following.

=================================  =============
Figure                             signoff-13
=================================  =============
Setup slack, func, SS              +61.4 ps
Hold slack, func, FF               +9.6 ps
Power, workload                    118.4 mW
Clock power                        5.59 mW
IR drop                            1.59%
Placed cells, spares included      47,460
Clock skew                         29.1 ps
Port registers from their mean     17.3 ps
DRC                                0
=================================  =============

The own checks passed but one::

   CHECK clock_tree PASS transition=38.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency FAIL 329.5ps insertion<=325.0ps
   CHECK idle_power PASS 12.64% 15.0%
   CHECK liberty PASS 0.58ps difference<=2.0ps

3. Cause and fix
================

The 132 spare flops stood on the free branch of ``clk`` beside its 534
ungated registers, in clusters spread over the whole core, the empty corners
included. The latest sinks at SS were spare flops (286.7 ps without derates)
and the free branch's registers next to them (286.0 ps)::

   sink  clk  spare_21_1/CLK                                   0.286721
   sink  clk  spare_40_0/CLK                                   0.286659
   sink  clk  u_next_select.restore_id[4]$_DFFE_PP_/CLK        0.285979

With the derates this is 329.5 ps, over the 325 ps that the reserve allows,
against 314.9 ps in release 1.2. The flops, never gated, also raised the idle
ratio from 10.57% to 12.64%, four times the plan's estimate.

The spare flops' clock pins are therefore tied low with their other inputs,
and the flops are held from their creation like the other spares. A change
that uses a spare flop connects its clock pin to the nearest leaf of the tree
in metal (specification, section 12.4).
