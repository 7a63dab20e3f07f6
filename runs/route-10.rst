.. ===========================================================================
.. route-10.rst
.. Record of the layout that the router left with shorts
.. ===========================================================================

=================================================
route-10: shorts where the row gap meets the NLPs
=================================================

1. Run
======

Route-10 is the layout of the AHB slave change with the flush request taken
from the registers (R24) and the bound on the fabric reset's release (R25),
built with make at 8 threads in build/ifu6.

2. Results and failing items
============================

Global routing ended with no overflow, and setup was met after repair
(+27.8 ps at SS). The router, called twice, left 43 violations, 40 of them
on M6. The ECO's rerouting of one trunk net did not clear them, and the
extraction then stopped the stage::

    [ERROR RCX-0577] 57 faults of the layout; no parasitics are kept.

The violations lie in two short columns, at x = 135.1 to 135.9 um and
x = 143.0 to 144.1 um, between y = 85 and 98 um. These are the two long
edges of the western NLP column, level with the gap between the two rows of
data macros. The nets are data nets from the gap's cells to the loop channel,
most of them repair buffers.

3. Diagnosis
============

Macros block M1 to M4, so every net from the row gap to the loop channel
crosses the 8.36 um of the NLP column on M5 to M7, and drops to its pins at
the column's two edges. The gap's east end is the only cell area on that side
of the column, so these vias pile up in a band of about 13 um. Route-9, on
almost the same netlist, routed clean in 57 s. Route-11 also routed clean. The
knot is therefore a marginal one, which a placement can form or not.

4. Trials on the routed netlists
================================

The route stage was run again from the tree database, once with the global
router's M5 and M6 capacity over the band (x = 133 to 146.5 um, y = 82 to
102 um) cut by half and once by 0.3, so that the crossings would spread along
the column. The results are listed below.

==========================  ===============  ========  ==========
Database                    Cut over band    Overflow  Violations
==========================  ===============  ========  ==========
route-10                    none             0         43
route-10                    0.5              126       0
route-10                    0.3              44        0
signoff-5                   none             0         0
signoff-5                   0.3              56        0
==========================  ===============  ========  ==========

The cut clears the router on both netlists, but only by leaving global
overflow in the band, which the detailed router then resolves. Setup after
the global route fell by 3 ps on route-10 at 0.5. Since the flow starts the
detailed route only from a global route without overflow, the cut was not
taken into the flow.

5. Fix in the floorplan
=======================

The band needs its tracks, so the remedy went into the floorplan. The western
NLP pair now stands 8.83 um higher, level with the upper data row, and the
data row gap runs on through the western column into the loop channel. Cells
and M1 to M4 then pass where the nets met the column's corner. Both netlists
were laid out again through the route stage, at 8 threads, with that
floorplan. The results are listed below.

==========================  ========  ==========  ==========  ==============
Netlist                     Overflow  Violations  Stage (s)   Setup, GR (ps)
==========================  ========  ==========  ==========  ==============
route-10 (old floorplan)    0         43          320         27.8
route-10, new floorplan     0         0           27          30.7
signoff-5 (old floorplan)   0         0           173         42.5
signoff-5, new floorplan    0         0           33          50.9
==========================  ========  ==========  ==========  ==============

The route stage needs a fifth to a tenth of its former time, which shows how
much of its work the corner had been. The change is in the flow from
signoff-6 on.
