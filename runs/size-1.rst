.. ===========================================================================
.. size-1.rst
.. Record of the FTQ depth trials for the planned size
.. ===========================================================================

=============================================
size-1: FTQ depth for the planned size
=============================================

1. Runs
=======

The requirements plan about 50,000 placed standard cells and name the FTQ
depth as the parameter that sets the size, within 12 to 24. At depth 16 the
layout of signoff-8 placed 45,897 cells once placement kept none of its own
buffers (runs/place-2.rst). Size-1 laid out the block at depths 20 to 24,
each in a build folder of its own with the flow of commit b0f9716 and only
the depth changed, through routing, the ECO and the finish. Depths 21 and
22 also carried the FTQ read fix of commit c466c80 (section 3), which adds
a few gates. Depth 24 ran at 8 threads and the others at 4.

Placed cells are counted without fill, decap, tap cells and macros, after
placement by the database and once routed by ``make check-cells``.

2. Results
==========

The figures of each depth are listed below, with depth 16 from the layout
of signoff-8. Synthesized cells (with the 20 macros) and registers are the
second synthesis pass's, and cell area is that of the floorplan, which sets the outline at
52% utilisation. Slacks are the flow's after the ECO, setup at SS and hold
at FF, in ps.

=====  ===========  =========  =========  =======  ========  ========  =====  ====
Depth  Synthesized  Registers  Cell area  Die      Placed    Placed    Setup  Hold
       cells                   um2        um2      at place  routed
=====  ===========  =========  =========  =======  ========  ========  =====  ====
16     30,258       7,515      5,070.1    41,775   40,250    45,897    61.4   9.3
20     32,925       8,155      5,507.4    42,663   42,798    47,972    36.9   3.5
21     33,829       8,315      5,636.4    42,886   44,835    49,671    62.3   6.0
22     34,907       8,475      5,760.2    43,222   42,130    48,340    36.7   9.0
23     34,373       8,635      5,744.2    43,110   45,610    52,250    42.3   7.2
24     35,385       8,795      5,902.5    43,447   43,145    48,993    --     --
=====  ===========  =========  =========  =======  ========  ========  =====  ====

From 16 to 24 an entry costs 160 registers, 641 synthesized cells and
104 um2 of cell area at the floorplan. The placed counts do not follow the
depth in a straight line. Synthesis and setup repair answer each floorplan
differently, so the count moves by up to 2,000 cells between neighbouring
depths. At depth 22 setup repair added 1,233 cells, and at 23 it added
7,715. Each count repeats exactly for its netlist and thread count, so the
depth is chosen on the routed counts themselves.

=====  ========  =================  ============  ===========  ============
Depth  Routed    From 50,000        Design        Setup        Hold
       placed                       repair        repair       repair
=====  ========  =================  ============  ===========  ============
20     47,972    -2,028             6,041         5,511        3,766
21     49,671    -329               5,807         6,763        3,808
22     48,340    -1,660             7,291         1,233        3,959
23     52,250    +2,250             5,929         7,715        4,132
24     48,993    -1,007             7,082         2,415        4,269
=====  ========  =================  ============  ===========  ============

Depth 24 is counted on its routed database before the ECO, since its route
left violations (section 3). Depth 21 comes nearest, 329 cells under
50,000, and is the new default.
Its outline of 207.09 um square (42,886 um2) meets the outline goal of at
most 43,700 um2. The picture shows the depth-21 layout.

.. image:: size-1.png

3. Findings
===========

Synthesis warned at every depth other than 16 that a read of the FTQ
arrays could pass their last entry. The equivalence check of the depth-20
netlist then ended without a proof (``make equiv``): identifiers from the
depth up read an unknown value in the RTL and any value in the netlist. The
read ports now take entry 0 for such identifiers (commit c466c80), and the
same check proved the depth-20 netlist equal. The interface now states that
a redirect names an entry below the depth.

At depth 23, setup repair at placement also mended one hold miss, and the
cell breakdown stopped, since it took a hold buffer in the placement
database for a sign of a later stage. It also dates the placer's buffers by
the first design repair cell now, because setup repair had ended with two
design repair cells numbered after its own buffers and counted 3,942 of
them as the placer's. With the tree database of signoff-9 given first, the
changed check still stops (``4_cts.odb holds 1227 cells of the tree stage
or later``).

Depth 24 did not route clean. The router left 69 violations (42 shorts,
16 end-of-line keep-outs, 7 end-of-line spacings and 4 spacings), all on M6
between signal nets within x 162.8 to 164.5 um and y 78 to 101 um, beside
the eastern NLP column. Global routing ended without overflow. The cause was
not traced, since depth 24 was not chosen. The interface promises every
depth from 12 to 24 for function, and the bench passes at both ends
(tb/README.rst), but only the default depth is laid out and signed off.

4. Not checked
==============

The trials were not signed off. Their slacks are the flow's own, and their
counts would move with any change of the flow. The choice is confirmed by
the routed count of the sign-off layout at depth 21 (runs/signoff-9.rst).
