.. ===========================================================================
.. grade-1.rst
.. Record of the 950 MHz grade's first placements and layout
.. ===========================================================================

==============================================
grade-1: the 950 MHz grade, first layout
==============================================

1. Runs
=======

The grade (specification, section 11) was placed twice at 1.052 ns from the
ECO's RTL, on the released core side and pins, with scan flops, clock gates,
the overlay's derates and uncertainty in: grade-1a with the block's settings,
in which SLVT serves the clock tree alone, and grade-1b with SLVT freed for
setup repair. Grade-1b was then laid out to GDS and views (``make GRADE=950
views``, commit d4a4d2a) and signed off as signoff-11. The worst setup slack of
each class at SS, read by ``scripts/path_classes.tcl`` at placement (ideal
clocks, placement parasitics), is listed below.

======================  =========  ========  =========  ========
Class                   1a slack   1a fails  1b slack   1b fails
======================  =========  ========  =========  ========
NLP loop                +183.9     0         +318.4     0
Data and tag address    +101.0     0         +223.5     0
Redirect input          +80.7      0         +70.4      0
Refill input            +110.0     0         +112.0     0
I-TLB input             +61.9      0         +69.4      0
Decode ready            +166.8     0         +257.5     0
Decode output           +131.1     0         +303.0     0
I-TLB output            +140.0     0         +260.8     0
AHB, both ways          +722.1     0         +784.5     0
FTQ                     -75.4      437       +127.3     0
Predictors              -24.7      14        +141.0     0
F2 to F4 check          -72.3      31        +73.1      0
Next select             -30.9      7         +76.5      0
======================  =========  ========  =========  ========

At grade-1a the worst slack was -75.4 ps, TNS -18.6 ns over 489 endpoints,
with 54,060 instances. At grade-1b it was +69.4 ps, TNS 0, with 50,246
instances, of which 2,649 were SLVT (5.3%).

2. Causes
=========

Every failing path of grade-1a ran between registers. The port paths had kept
their share of the period and passed.

The FTQ class is the predicted target, written into each of the 21 entries.
Its worst path starts at ``u_address_check.address[8]``, an LVT SDFHx1 that
drives 9.7 fF in 112 ps, passes a full adder and an OR5, and fans out to 21
entries through a BUFx12f. Of its 25 cells, 12 were RVT and none SLVT:

::

   u_address_check.address[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     111.9   111.9 ^
   load_slew157135/Y (BUFx4_ASAP7_75t_R)                           113.5   406.5 v
   _44311_/CON (FAx1_ASAP7_75t_R)                                    30.0   675.8 v
   remap166976/Y (OR5x1_ASAP7_75t_L)                                 56.0   896.7 v
   u_fetch_target_queue.entry_pred_target[7][15]$_DFFE_PP_/D               1068.7 v
   slack (VIOLATED)                                                         -75.4

The F2 to F4 class is the way select ``u_next_select.f1_way`` into the
256-bit ``f2_block`` mux, whose select crosses the data array. Its wire stages
take 176 and 281 ps. The same paths had failed by 6 ps at placement at 850 MHz
and were closed by repair after the tree. At 124 ps less, sizing and buffering
with LVT and RVT cells could not close them.

3. Fix
======

The grade lets setup repair take SLVT (``setup_repair_cells`` in the grade's
settings, ``repair_setup`` in the stage scripts). Design repair and hold repair
still take none, so only cells on late paths switch. This answers review
finding R33: SLVT closed the FTQ class at placement with 127 ps to spare.

4. Layout and sign-off
======================

The flow's own timing of grade-1b through the stages is listed below, setup at
SS and hold at FF in ps.

==================  ======  ======  =========================================
Stage               Setup   Hold    Notes
==================  ======  ======  =========================================
Tree, repaired      +40.3   +10.0   mean latency 264.3 ps at SS
Global route        +43.2   +10.0   overflow 0
Routed              +64.4   +6.3    router violations 0
After the ECO       +54.2   +5.2    one round, no clock slew miss
==================  ======  ======  =========================================

Signoff-11 passed 28 checks, slack, frozen, clocks, drc, lvs and gatesim among
them, with setup +63.3 ps at SS and hold +9.7 ps at FF. It failed three:

::

   ERROR power        0 of 1 items passed, 209 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=1.052, ...
   ERROR ir           0 of 1 items passed, 209 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ifu_950: run once with --record, and commit it

The workload was named without the grade's period. With ``workload =
"test=workload,period_ns=1.052"`` in ``signoff/ifu_950.toml``, a run of
``--only power,ir`` on the same layout passed: 132.2 mW, and an IR drop of
1.83% against 2% (the plan's estimate was 1.84%). The record row needs a run
with ``--record``.

The worst slack of each class in signoff-11 at SS is listed below.

==========================================  ========
Class (worst endpoint)                      Slack ps
==========================================  ========
Redirect input (``u_fetch_target_queue``)   +63.3
I-TLB input (``u_next_select``)             +63.5
FTQ (predicted target)                      +68.2
Refill input (``u_icache.beat``)            +83.0
Data macros' inputs (loop)                  +111.4
Decode ready (output clock gate)            +121.6
NLP macros' inputs (loop)                   +152.1
I-TLB address output                        +158.4
Decode outputs                              +240.6
==========================================  ========

The loop keeps 111 and 152 ps, more than the 70 ps by which a macro that
slowed like the kit's cells would be later (specification, section 11.2).

The own checks all passed, among them idle power 11.98% against 15%, SLVT
6.61% against 25%, scan shift through all eight chains, Liberty views within
1.50 ps and the bench at every depth. Insertion delay was 329.4 ps at SS. That
passed the check as it then stood (350 ps), but not the 25 ps reserve that the
plan keeps, so the check now holds the tree to 325 ps, and grade-2 rebuilds
the tree. The latest sink was a BTB macro's clock pin:

::

   clkbuf_4_7__f_clk_free/Y (BUFx16f_ASAP7_75t_SL)                   32.1   269.0 ^
   u_btb_g_way_1_u_way_u_macro_clock_buffer/Y (BUFx12f_ASAP7_75t_SL) 40.1   309.0 ^
   u_btb.g_way[1].u_way.u_macro/clk (fakeram7_128x64)                 2.4   311.5 ^

.. figure:: grade-1.png
   :width: 400

   Run grade-1b, routed: data array west of centre, loop centre and tag band
   east, predictor south-east, fetch output west.
