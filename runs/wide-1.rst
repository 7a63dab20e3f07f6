.. ===========================================================================
.. wide-1.rst
.. Record of the derivative's floorplan trial at placement
.. ===========================================================================

================================================================
wide-1: the derivative with 256x256 data macros, placement trial
================================================================

1. Runs
=======

The derivative (specification, section 15) was placed twice by ``make BASE=wide
place`` from ``wide/files.f`` on the base's core side and pins, with scan flops, clock
gates, the overlay's derates and uncertainty. Wide-1a had the channel's middle free.
Wide-1b held it to a density of 20% through global placement, and was then laid out
to GDS (wide-2). Each placement was also routed globally by
``scripts/route_trial.tcl``, with the route stage's layers, and its guides were read by
``scripts/guide_map.py``. The base is release 1.4's placement, rebuilt in this session
with its routed DEF equal to release 1.4's by sha256 (``make metal-start-check``), and
read with the same scripts.

2. Timing by class
==================

The worst setup slack of each class at SS is listed below, read by
``scripts/path_classes.tcl`` at placement (ideal clocks, placement parasitics, after
the placement stage's repair) and by the route trial on the global routes. The last row
is the worst path from the data macros, which the endpoint summary hides behind the
way select. Routed means on the global routes.

======================  ======  ======  ======  ======  ======  ======
Class                   Base,   1a,     1b,     Base,   1a,     1b,
                        placed  placed  placed  routed  routed  routed
======================  ======  ======  ======  ======  ======  ======
NLP loop                +402.9  +348.8  +365.5  +399.6  +336.0  +361.8
Data and tag address    +317.4  +378.4  +312.6  +315.9  +381.3  +313.1
Refill write            +583.3  +616.7  +657.5  +580.9  +616.2  +643.8
Redirect input          +75.4   +79.4   +91.0   +75.6   +85.9   +50.7
Refill input            +193.5  +139.0  +122.7  +187.2  +156.3  +117.5
I-TLB input             +64.6   +88.6   +86.2   +39.2   +86.4   +83.8
Decode ready            +351.7  +337.6  +321.5  +339.2  +99.2   +329.2
Decode output           +224.5  +293.7  +342.6  +235.8  +264.4  +357.5
I-TLB output            +219.5  +275.8  +305.8  +191.7  +265.6  +292.2
AHB registers           +345.5  +79.7   +342.9  +341.0  +64.6   +344.8
FTQ                     +115.5  +84.8   +293.6  +82.5   +15.4   +234.0
Predictors              +134.6  +70.1   +94.9   +124.7  -43.4   +80.9
F2 to F4 check          +106.3  +89.8   +350.8  +69.1   +6.1    +284.2
Next select             +84.2   +86.6   +366.5  +43.5   +24.5   +358.8
From the data macros    +598.7  +604.4  +609.3  +577.3  +569.9  +596.0
Worst                   +64.6   +70.1   +86.2   +39.2   -43.4   +50.7
======================  ======  ======  ======  ======  ======  ======

3. Congestion
=============

No placement overflowed on the global routes. Their figures are listed below. The
crossing counts are the nets whose guides cross the gap between the data rows inside
the channels on M3, M5 and M7, and the decode edge (the array's west edge, 47.16 um)
on M2, M4 and M6.

=====================================  ===========  ===========  ===========
Figure                                 Base         1a           1b
=====================================  ===========  ===========  ===========
Overflow                               0            0            0
Usage of the signal layers             12.09%       12.69%       12.70%
Wire length (um)                       564,720      592,966      592,111
Die share above what routing can fill  3.6%         6.3%         4.2%
Nets across the row gap in channels    358          --           724
Channel demand, mean / 95th pct.       14.1 / 61.0  --           30.1 / 90.1
Nets across the decode edge            525          --           533
=====================================  ===========  ===========  ===========

The derivative's one channel carries 724 nets across the row gap (372 of 540 M3
tracks, 233 of 405 on M5, 181 of 304 on M7), twice what the base's two channels carry,
as the specification's count of the way mux and write data foretold (section 15.3).
The map below shows where the demand lies: the gap between the rows, the channel's
eastern strip before the pins of ways 1 and 3, and their crossing, which is the
hottest spot of the die. The decode edge is crossed by as many nets as in the base.

.. figure:: wide-1-congestion.png
   :width: 400

   Routing demand of wide-1b's global routes against the tracks of M2 to M7 in each
   gcell, from black (none) through blue, green and yellow to red (full) and white
   (over). Made by ``scripts/guide_map.py`` from the route trial of wide-1b.

.. figure:: wide-1-congestion-base.png
   :width: 400

   The same map of the base's placement of release 1.4, rebuilt in this session.

4. Causes and fixes
===================

Wide-1a left the channel's middle, 10.8 um between the hold-buffer strips, free. The
return stack took it, 616 of its cells (its 592 entry registers and its pointers)
against none in the base's channels, away from the FTQ in the east. Placement still met timing, but on the
global routes the predictor class fell to -43.4 ps (76 endpoints, ``u_next_select.
restore_id[2]`` to ``u_return_stack.entries[14][2]``), the FTQ to +15.4 ps and the
F2 to F4 check to +6.1 ps. Wide-1b holds the middle to 20% through global placement,
as the hold-buffer strips are held, which leaves room for the way mux and the F2 block
register. The return stack then stood in the east with the FTQ, and every class on
the global routes came within 5% of the period (58.8 ps) of the base or above it.

At placement, wide-1b's refill input class is 70.8 ps below the base's. Its worst path
runs from ``rfl_beat_valid`` to ``u_next_select.beats_open`` through an OR2 that drives
14 loads and two buffers of 19 and 27 loads. In the base's netlist the same endpoint
takes its own OR2 of three loads. The beat register, the pin and the endpoint stand at
the same places in both layouts (beat register mean x 153 um against 165 um), so the
loss comes from synthesis's sharing of the beat register's enable tree, not from the
floorplan, and no floorplan change was made for it. The route trial read the class at
+117.5 ps, and the routed layout's repair and the sign-off measure it.

The AHB register class of wide-1a is a 32-bit counter's carry chain of 14 AND gates,
which placement's repair had built in SLVT in the base and left in RVT and LVT in
wide-1a. Its wire takes a few ps, and wide-1b gives +342.9 ps.

5. Floorplan check and placement
================================

The floorplan check passed on wide-1b's placement with the derivative's macro counts::

   PASS hold room: 5 buffers a macro input fit within 9.72 um of the pins or half the channel, tightest 1.6 times over at u_btb.g_way\[3\].u_way.u_macro
   PASS loop reach: farthest address pin 121.1 um from its select gate (u_icache.g_way\[0\].u_data.u_macro/addr_in[3])
   PASS spare share: 1008 spares for 39984 logic cells, 2.52% (at least 1.5%)
   PASS spare reach: every logic cell within 25.0 um of a complete cluster, worst 22.5 um at load_slew154403

With the block's counts it fails (``16 macros, expected 20`` and ``10 loop macros,
expected 14``). Utilization at the floorplan is 51.58% (base 51.98%). The F2 block
register stands in the channel (mean x 83.2 um), the F3 and F4 block registers and
the queue in the decode band (mean x 42.8, 38.1 and 38.3 um), and the beat register in
the east (mean x 153.4 um).

.. figure:: wide-1.png
   :width: 400

   Placement of wide-1b with the units in colour: queue and predecode green, cache
   yellow, next select and NLP cyan, F3 check, FTQ and predictors magenta, AHB slave
   red, spares dark green.

6. Not checked
==============

The route trial's timing uses global-route parasitics with ideal clocks, and its demand
map counts guides, which mark where a net may run rather than its wires. The trial did
not place the tree or route in detail.
