.. ===========================================================================
.. spare-1.rst
.. Record of the trial placements of the base with spares
.. ===========================================================================

=================================================
spare-1: the base with spares, trial placements
=================================================

1. Runs
=======

The base (specification, section 12) was placed at 1.176 ns from the ECO's
RTL on the released core side and pins, with scan flops, clock gates and the
overlay's derates and uncertainty, by ``make BASE=spare place``. The trials
below each changed the spare script or its settings, and the last was laid
out to GDS and views (commit d86d0cc) and signed off as signoff-13.

=====  ==========================================  ===========================================
Trial  Spares                                      Outcome
=====  ==========================================  ===========================================
a      every macro kept out by 5.4 um all round    the cover stopped: the data channels had
                                                   no place for a cluster
b      hold room soft, cover of the logic at       stopped at a cell that global placement had
       global placement                            left over a macro
c      36 clusters for the share, 14 for cover,    placed, -14.7 ps at SS; the flops' clock
       20 cells with LVT flops                     pins were left open (review R43) and the
                                                   share came to 1.45% (R44)
d, e   cover of every row, farthest point first,   64 to 77 clusters of 20, 2.6% and more
       then a greedy cover
f      16 cells, 66 clusters                       placed +85.1 ps, routed +68.5 ps; repair
                                                   had swapped every spare flop to RVT, and
                                                   the ``hclk`` port net strayed below M6
g      RVT flops from the start                    the tree stage stopped on two clock gates
                                                   left overlapping
h      hold room hard except in narrow channels    placed +10.1 ps (below)
=====  ==========================================  ===========================================

2. Spares
=========

Trial h placed 66 clusters of 16 cells and a tie, 1,056 spares. The script
counted 33,660 logic cells after global placement and aimed at 62 clusters,
2% of the 49,480 that the growth factor of release 1.1 gives. The k-means
placed 22 of them on the logic's density, and the cover of the rows added 44:

::

   spares: 61 clusters by density and 27 for cover, target 62
   spares: 35 clusters by density and 36 for cover, target 62
   spares: 27 clusters by density and 40 for cover, target 62
   spares: 22 clusters by density and 44 for cover, target 62
   spares: 66 clusters of 16 cells and a tie, 1056 spares for 33660 logic cells at global placement

The floorplan check on the placed DEF then gave::

   PASS hold room: 5 buffers a macro input fit within 4.32 um of the pins or half the channel, tightest 1.0 times over at u_icache.g_tag\[0\].u_tag.u_macro
   PASS spare share: 1056 spares for 41021 logic cells, 2.57% (at least 1.5%)
   PASS spare reach: every logic cell within 25.0 um of a complete cluster, worst 22.2 um at load_slew133951
   PASS spare thresholds: 1122 spares and ties, none of them SLVT

No cluster stands in the decode band. Along the west edge, 10.8 um deep, the
cells take 2.3% of the row area, against 1.9% in release 1.1's placement, and
the routed wire in the band is 5,495 um against 5,723 um (M4 2,568 against
2,287 um), so the decode edge is no more crowded than before. The spares add
about 125 um2 of cells, and the placement's utilization is 55.2%, as in
release 1.1.

3. Timing at placement
======================

The worst setup slack of each class at SS, read by ``scripts/path_classes.tcl``
at placement (ideal clocks, placement parasitics), is listed below beside
release 1.1's placement and release 1.2's sign-off.

======================  ===========  ===========  ============
Class                   Release 1.1  Base, trial  Release 1.2,
                        placement    h            sign-off
======================  ===========  ===========  ============
NLP loop                +273.8       +422.2       +189.8
Data and tag address    +95.3        +290.0       +147.6
Redirect input          +89.4        +75.8        +31.1
Refill input            +105.3       +200.2       +66.9
I-TLB input             +77.7        +68.8        +65.5
Decode ready            +335.9       +327.5       +115.2
Decode output           +121.8       +177.1       +149.1
I-TLB output            +187.9       +240.1       +139.0
AHB input               +778.3       +794.7       +735.1
FTQ                     -6.2         +64.8        +84.1
Predictors              +40.1        +49.1        +42.2
F2 to F4 check          +7.2         +18.3        --
Next select             +3.9         +10.1        --
======================  ===========  ===========  ============

The redirect input, where the ECO's compare and held release sit, keeps 75.8
ps at placement, where release 1.2 had only its start's placement and a patch.
The worst class at placement is the F3 recursion, from the registered fetch
address through the page check into the next select (``u_address_check.
address[26]`` to ``u_next_select.fault_page``, +10.1 ps), as in release 1.1's
placement (+3.9 ps). Repair after the tree closed that class in release 1.1,
and the placement was taken on.

4. Causes and fixes
===================

Each trial's fault and its fix:

- a: The 5.4 um keep-out closed every channel between facing data macros. The
  halo alone is now hard. Hold-buffer room is hard too, except in channels that
  leave no cluster's width between two macros' rooms (trial h).
- b: Global placement leaves some cells over macros. Points inside a halo are
  not covered, since legalization moves those cells out.
- c: The flop's clock pin is a clock pin in the kit's LEF, and the script took
  only signal pins. The script now takes both. The count now scales the cells at
  global placement by release 1.1's growth (1.47).
- d, e: Cells that repair and the tree add later stand where global placement
  put none, so the cover now takes every row point outside the halos. That
  needs about 60 clusters, so the mix was cut to 16 cells to keep the share
  near 2%.
- f: Repair sizes every cell without dont_touch, and swapped the spare flops to
  RVT. They are RVT from the start. The ``hclk`` port net joined its first
  buffer, 2 um below the pin, on M3 through three rounds. The ECO stage now
  moves a buffer within the spread of a clock port 8 um into the core.
- g: A spare cluster beside a clock gate was fixed, so the gate moved over by
  its feed's width onto the next gate. A gate now takes the nearest free place
  in its row.
- h: Two clusters before the pins of ``u_icache.g_tag[0]`` left it 25.7 um2
  of hold room against 26.6 um2 needed. Its room is now hard.

The floorplan check's spare items were seen to fail on copies of a placed DEF
with a cell missing, a cell resized, an SLVT spare, an input off its tie and
too few spares, and the spare list check on a spare moved by 30 um, missing or
resized::

   FAIL spare share: 336 spares for 44204 logic cells, 0.76%
   FAIL spare reach: ... worst 78.9 um at rebuffer137955
   cluster 7 lacks 1 INVx1_ASAP7_75t_R and holds 1 INVx2_ASAP7_75t_R beyond the mix
   spare_9_5/A1 is on spare_fault_net, not on the tie net spare_9_tie_lo
   changed: spare_12_4 AO32x1_ASAP7_75t_R 187.920 4.590 FS in .../3_place.def, AO32x1_ASAP7_75t_R 157.920 4.590 FS in .../moved_30um.def
   CHECK spares FAIL 1 0
