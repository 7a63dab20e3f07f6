.. ===========================================================================
.. wide-2.rst
.. Record of the derivative's layouts to sign-off
.. ===========================================================================

===============================================
wide-2: the derivative's layouts to sign-off
===============================================

1. Runs
=======

Three layouts of the derivative were built to GDS and views by ``make BASE=wide
views`` from the floorplan of wide-1b (runs/wide-1.rst), each at 8 threads:

- wide-2a: wide-1b's settings, signed off as wide-a;
- wide-2b: wide-2a with global placement at a density of 0.75 in place of 0.85;
- wide-2c: wide-2a with 8.64 um between the data rows in place of 6.48 um, which
  raises the upper data row, the western NLP pair and the predictor stacks that hang
  from it by 2.16 um.

Wide-2b and wide-2c were built side by side in checkouts of their own. Wide-2c's
setting was then committed and its layout built again in the project's build folder.

2. Results
==========

The flow's timing at each stage is listed below, setup at SS and hold at FF, with the
base's layout of release 1.4 rebuilt in this session. The routed figures use the
flow's extraction.

======================================  ========  ========  ========  ========
Figure                                  Base      Wide-2a   Wide-2b   Wide-2c
======================================  ========  ========  ========  ========
Placement, worst setup (ideal clocks)   +64.6     +86.2     +77.3     +78.1
Tree, setup after repair                +41.1     +56.9     +20.9     +50.2
Global routes, setup before repair      -24.6     -26.4     -142.3    -15.9
Global routes, setup after repair       +33.7     -13.3     -17.6     +57.7
Overflow left by the incremental route  0         1,488     1,095     290
Routed, setup                           +49.1     +3.4      +9.0      +67.1
After the ECO stage, setup              +49.1     +15.8     +24.3     +67.1
After the ECO stage, hold at FF         +10.0     +9.5      +9.7      +9.7
Slew and load misses, routed            0         87        55        1
Slew and load misses after the ECO      0         3         0         0
======================================  ========  ========  ========  ========

3. Causes and fixes
===================

Wide-2a met timing through the tree (+56.9 ps) and on the global routes after setup
repair (+31.5 ps in the repair's own log). Hold repair then added 1,519 buffers, and
the incremental route that followed left 1,488 gcells of overflow, which it cleared by
detours. Setup fell to -13.3 ps, the routed layout had 86 slew and load misses, and
the ECO stage ended at +15.8 ps with two data and one clock miss left. The sign-off of
that layout (wide-a) failed its electrical check on one pin::

   fail slew/func/SS: 1 pins over; worst load_slew172633/A 0.1091 ns (at most 0.1)

The pin's net joins a BUFx8 at (173.0, 97.5) um to a BUFx2 at (153.6, 96.1) um, 19.4
um apart, with 23.9 fF of wire, about six times what a straight route takes. Both
stand at the height of the gap between the data rows, where it runs on through the
western NLP column to the loop channel, and the global route's tightest area,
(163.0, 94.6) um at 122% of what detailed routing can fill, lies on that path. The worst
routed classes were the redirect input (+11.0 ps), the FTQ (+15.8 ps) and the
predictors (+22.3 ps), whose paths run between the F3 registers, which the derivative
places along the row gap, and the FTQ and return stack in the east.

Wide-2b lowered the density of global placement to leave room for the hold buffers,
but setup on the global routes before repair fell to -142.3 ps with the logic spread
further, and the incremental route still left 1,095 gcells of overflow.

Wide-2c widened the row gap, and so the opening through the western NLP column, from
6.48 to 8.64 um, a third more horizontal tracks on M2, M4 and M6 along the path that
joins the channel, the F3 registers and the predictors. The incremental route left 290
gcells of overflow, setup after repair held at +57.7 ps, and the routed layout met
+67.1 ps at SS with no slew or load miss, so the ECO stage changed nothing. The
upper data row still ends 19.6 um below the core's top edge, and the floorplan check
passes with the loop's farthest address pin 125.2 um from its select gate.

The worst setup slack of each class on the routed layouts, read with each layout's own
extraction at SS, is listed below for the classes that differ most.

======================  ======  =======  =======
Class                   Base    Wide-2a  Wide-2c
======================  ======  =======  =======
NLP loop                +323.6  +291.2   +329.3
Redirect input          +39.5   +11.0    +75.4
Refill input            +56.0   +38.2    +73.6
I-TLB input             +43.9   +31.4    +67.3
Decode ready            +86.8   +57.7    +97.5
Decode output           +250.0  +257.1   +213.7
I-TLB output            +149.9  +182.4   +122.7
FTQ                     +60.5   +15.8    +84.8
Predictors              +70.5   +22.3    +78.5
F2 to F4 check          +81.4   +39.7    +123.3
Next select             +77.8   +54.0    +112.6
From the data macros    +553.6  +557.8   +595.6
======================  ======  =======  =======

4. Sign-off
===========

Wide-2c was signed off by ``make wide-signoff SIGNOFF_ARGS=--record`` as signoff-18,
which recorded the derivative's rows in runs/signoff.csv, and its own checks passed
on the same layout. The sign-off's report ended with::

   PASS  electrical   13 of 13 items passed, 298 s
   PASS  slack        42 of 42 items passed, 309 s
   PASS  frozen       4 of 4 items passed, 371 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  clocks       16 of 16 items passed, 1202 s
   SIGNOFF PASS ifu_wide_data: 30 passed; not applicable: antenna, levels, faults, record

and the own checks, with the sign-off's SS parasitics, with::

   CHECK clock_tree PASS transition=45.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 285.8ps insertion<=325.0ps
   CHECK slvt_share PASS 2.16% 25.0%
   CHECK utilization PASS 51.56%,core=202.770um core=202.77um
   CHECK idle_power PASS 10.73% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 0.51ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0
   CHECK directed_netlist PASS 8 8
   CHECK lef_abstract PASS 0 0 (files not equal by sha256)

Setup at SS is +70.4 ps and hold at FF +10.0 ps, so both aims (+50 ps and +8 ps) are
met. The LEF differs from release 1.5's in the supply pins' shapes on M1 to M7 and
their vias, which draw the block's own grid over the new macros, and in nothing else
that the core reads. That target is open in tb/pending. Wide-a, the sign-off of
wide-2a, passed every check but the electrical one (section 3).

.. figure:: wide-2.png
   :width: 400

   Routed layout of wide-2c, signed off as signoff-18, with the units in colour.
