.. ===========================================================================
.. tall-1.rst
.. Record of the tall derivative's floorplan trial
.. ===========================================================================

============================================================
tall-1: the derivative on a tall outline, placement trial
============================================================

1. Runs
=======

The derivative (specification, section 16) was placed twice by ``make BASE=tall cts``
from ``metal/files.f``, with scan flops, clock gates, the overlay's derates and
uncertainty, and each placement was routed globally by ``scripts/route_trial.tcl``
with the route stage's layers. Tall-1a is the plan's floorplan, with the predictor row
on the south edge and the data array hanging from the north edge. Tall-1b is the
alternative of section 16.4, with the array on the south edge as in the block and the
predictor row on the north edge, made by setting ``predictor_side`` to ``north``. Both
took the tree settings of the 950 MHz grade (design review, R91) and the feed points
centred on the core (R90). The base is release 1.4's placement, read with the same
scripts in the trial of the 256x256 derivative (runs/wide-1.rst, column Base).

In both runs the placement stage's scan step placed the scan ports anew, which put four
``scan_in`` ports on the west and east edges on M4. The floorplan check's pin order
failed on them (R99). The placement stage now keeps every pin of a layout with moved
pins, and the layout of runs/tall-2.rst was placed with that fix. The trial's figures
below are from the runs before the fix.

2. Timing by class
==================

The worst setup slack of each class at SS is listed below, read by
``scripts/path_classes.tcl`` at placement (ideal clocks, placement parasitics, after
the placement stage's repair) and by the route trial on the global routes.

======================  ======  ======  ======  ======  ======  ======
Class                   Base,   1a,     1b,     Base,   1a,     1b,
                        placed  placed  placed  routed  routed  routed
======================  ======  ======  ======  ======  ======  ======
NLP loop                +402.9  +352.1  +368.9  +399.6  +359.9  +353.4
Data and tag address    +317.4  +252.1  +256.0  +315.9  +260.5  +273.0
Refill write            +583.3  +578.0  +612.8  +580.9  +591.9  +619.1
Other macro inputs      +270.0  +207.4  +308.1  +280.9  +203.9  +303.5
Redirect input          +75.4   +88.2   +86.3   +75.6   +83.5   +90.3
Refill input            +193.5  +233.1  +218.1  +187.2  +230.6  +222.3
I-TLB input             +64.6   +63.9   +105.0  +39.2   +61.3   +95.7
Decode ready            +351.7  +320.8  +91.0   +339.2  +345.3  +323.9
Decode output           +224.5  +290.9  +168.3  +235.8  +319.1  +138.2
I-TLB output            +219.5  +259.9  +223.6  +191.7  +251.7  +207.7
AHB registers           +345.5  +239.5  +137.4  +341.0  +254.3  +130.3
FTQ                     +115.5  +159.4  +77.1   +82.5   +112.4  -7.5
Predictors              +134.6  +87.6   +97.4   +124.7  +71.0   +36.7
F2 to F4 check          +106.3  +129.0  +94.1   +69.1   +99.1   +33.0
Next select             +84.2   +111.8  +97.4   +43.5   +76.3   +27.6
From the data macros    +598.7  +675.5  +615.1  +577.3  +661.7  +612.5
Worst                   +64.6   +63.9   +77.1   +39.2   +61.3   -7.5
======================  ======  ======  ======  ======  ======  ======

The tree stage gave the latest sink of ``clk`` at 314.2 ps in tall-1a, 341.8 ps in
tall-1b and 327.1 ps in the base, from the same report of the stage's log. Tall-1b's
clock pin stands 121 um above its loop centre, against 60 um in tall-1a, and its trunk
sets the difference.

3. Congestion and drop
======================

The global routes' figures are listed below. The crossing count is the nets whose
guides cross the array's west edge on M2, M4 and M6 along the array's height.

=====================================  ===========  ===========  ===========
Figure                                 Base         1a           1b
=====================================  ===========  ===========  ===========
Overflow (tracks)                      0            1            27
Usage of the signal layers             12.09%       11.30%       13.43%
Wire length (um)                       564,720      527,687      620,139
Nets across the decode edge            525          170          412
Early drop VDD / VSS at placement      0.89 / 1.03  1.29 / 0.82  1.40 / 0.84
=====================================  ===========  ===========  ===========

In tall-1a the logic gathers in the 23 um of rows between the predictor row and the
lower data row and in the east band, where the FTQ stands beside the tags and the
eastern NLP column (the map below). The decode band's upper half is almost empty,
since the decode pins keep their place in proportion and lie below the array's middle
(R94). The placement stage's early drop estimate of VDD rose from 0.89% to 1.29%, with
its worst point at (154.3, 149.3) um in the east band beside the tags, where the FTQ is
densest.

.. figure:: tall-1-congestion.png
   :width: 300

   Routing demand of tall-1a's global routes against the tracks of M2 to M7 in each
   gcell, from black (none) through blue, green and yellow to red (full) and white
   (over). Made by ``scripts/guide_map.py`` from the route trial of tall-1a.

4. Causes and choice
====================

Tall-1b loses on global routes in the FTQ (-7.5 ps), the predictors (+36.7 ps), the
F2 to F4 check (+33.0 ps) and next select (+27.6 ps). Its FTQ stretches between the F3
check in the north and the branch unit's registers at the south pins, and its wire
length is 17% over tall-1a's. Its tree is 27.6 ps later. Tall-1a is therefore kept.

On global routes, every class of tall-1a is at or above +61.3 ps, and every class but
two lies within 5% of the period (58.8 ps) of the base or above it. The two are listed
below with their causes.

- Other macro inputs, +203.9 ps against +280.9 ps. The worst path runs from
  ``u_next_select.beat_pending`` at the loop centre to ``u_btb.g_way[2]``'s
  ``addr_in[3]`` in the predictor row, about 150 um away, which the floorplan sets
  (R97). The alternative with the predictor row next to the loop (tall-1b) gave
  +303.5 ps here but failed the FTQ class, and the east band has no room for the BTB
  stacks (section 16.2), so the floorplan is kept with 3.5 times the 5% step to spare.
- AHB registers, +254.3 ps against +341.0 ps. The worst path runs from
  ``u_next_select.stop_pending`` to ``u_ahb_registers.resteer_count[31]``, the carry
  chain of a 32-bit event counter, which placement's repair builds in other cells in
  each netlist (runs/wide-1.rst, section 4). Its wire adds a few tens of ps from the
  loop centre to the counter, and the class keeps over 250 ps, so no floorplan change
  was made for it.

5. Not checked
==============

The trial did not check the routed drop, hold, or the clock tree beyond the stage's
latency report. Those were measured on the routed layout (runs/tall-2.rst). Tall-1b
was not laid out further.

.. figure:: tall-1.png
   :width: 300

   Placement of tall-1a with the units in colour: queue and predecode green, cache
   yellow, next select and NLP cyan, F3 check, FTQ and predictors magenta, AHB slave
   red, spares dark green.
