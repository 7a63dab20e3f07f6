.. ===========================================================================
.. tall-2.rst
.. Record of the tall derivative's routed layouts
.. ===========================================================================

=================================================
tall-2: the derivative on a tall outline, closure
=================================================

1. Runs
=======

Four layouts of the plan's floorplan (runs/tall-1.rst, tall-1a) were routed to GDS by
``make BASE=tall views``, each with the placement stage keeping the scan ports on their
released edges (design review, R99), and signed off. They are listed below with the
settings that changed between them.

=========  =====================================================  ===============
Layout     Settings                                               Sign-off run
=========  =====================================================  ===============
tall-2a    the plan's: M7 straps at 21.6 um, repair margins       signoff-19
           of 15 ps setup and 10 ps hold
tall-2b    M7 straps at 10.8 um                                   tall-c
tall-2c    M7 straps at 10.8 um, repair margins of 55 ps setup    signoff-20,
           and 13 ps hold                                         --record
tall-2d    as tall-2c, with the decode pins 76.7 um north along   signoff-21,
           the west edge                                          --record
=========  =====================================================  ===============

2. Results
==========

The flow's figures once routed and the sign-off's are listed below. Slacks are in ps,
setup at SS and hold at FF. The drop is the worst of the two rails.

========================  ==========  ==========  ==========  ==========  ==========
Figure                    Base,       tall-2a     tall-2b     tall-2c     tall-2d
                          signoff-15
========================  ==========  ==========  ==========  ==========  ==========
Early drop, VDD / VSS     0.89 /      1.20 /      0.73 /      0.64 /      0.45 /
                          1.03%       0.83%       0.59%       0.66%       0.62%
Setup, flow               --          +56.3       +42.5       +81.3       +82.9
Hold, flow                --          +9.7        +7.6        +11.3       +9.6
Setup, sign-off           +52.7       +56.2       +37.6       +82.2       +81.3
Hold, sign-off            +9.8        +9.5        +9.6        +11.1       +11.2
Static IR drop            1.59%       2.39%       1.16%       1.22%       1.13%
Power, workload (mW)      117.8       117.4       117.6       117.7       117.5
Placed cells              49,444      49,922      50,746      48,407      48,071
Liberty check             PASS        --          5.35 ps     3.03 ps     0.57 ps
Sign-off verdict          PASS        FAIL, ir    FAIL,       PASS        PASS
                                      and record  record
========================  ==========  ==========  ==========  ==========  ==========

3. Causes and fixes
===================

Tall-2a passed every check but the drop and the record, which a first run of a
configuration lacks. Its VDD drop was 2.39%, against the 2% limit::

   fail drop/VDD: 2.386 % (at most 2), 16.7 mV at clkbuf_leaf_11__09921_ (145.8, 186.57)

The worst point is a leaf clock buffer in the loop channel, between the NLP columns,
where the F0 select, the root clock gates and their leaves switch at the highest rate
of the die. The channel is 14.04 um wide and held one M7 strap of the 21.6 um pitch,
so its current reached M8 through that strap and the M6 straps on either side. The
placement stage's early estimate had read 1.20% against the base's 0.89% (runs/tall-1.rst).
Tall-2b halves the M7 pitch to 10.8 um, so every point of the rows lies within 5.4 um of
an M7 strap, and its drop fell to 1.16% (VDD 1.00% at a leaf in the same channel).

The new straps changed the placement's routing estimates, and with them the
placement, though synthesis gave the same netlist (``ifu.v`` sha256 ff5dd673...). The
sign-off's setup fell to +37.6 ps, at the I-TLB input class (``itlb_resp_ppn[24]`` to
``u_instruction_queue.count[1]``), and the flow's hold to +7.6 ps at the refill beat
register. The flow's repair stops at 15 ps of setup and 10 ps of hold, so neither
aim of +50 ps and +8 ps is sought by it, and the first layout's +56.2 ps was where its
placement left the worst path. Tall-2c repairs to 55 ps and 13 ps, the aims with the few
ps that the last extraction moves them, and gave +82.2 ps and +11.1 ps at sign-off, with
478 placed cells fewer than the base's. Signoff-20 ran with ``--record`` and passed.

Tall-2c's own checks then failed the Liberty check alone (section 5). Tall-2d moves the
decode pins 76.7 um north along the west edge, in their order, and passes every own
check. Signoff-21 ran with ``--record`` on it, and its rows of ``ifu_tall`` stand in
runs/signoff.csv. Synthesis gave another netlist, since the seed floorplan's pins moved
(5,595 um2 of cells against 5,633 um2), so the outline shrank to 169.074 by 253.530 um::

   SIGNOFF PASS ifu_tall: 31 passed; not applicable: antenna, levels, record
   pass drop/VDD: 0.91643 % (at most 2), 6.41 mV at hold169056 (146.151, 185.49)
   pass drop/VSS: 1.1284 % (at most 2), 7.9 mV at u_btb.g_way[0].u_way.u_macro (116.84, 13.68)

4. Own checks on tall-2d
========================

The project's own checks on tall-2d (``make tall-checks``) are listed below. All pass.

====================  ======  ==============================================================
Check                 Result  Figure
====================  ======  ==============================================================
Clock tree            PASS    transition 44.7 ps (at most 50), 0 um of trunk off M6 and M7
Insertion delay       PASS    314.7 ps at SS (at most 325)
SLVT share            PASS    1.97% (at most 25%)
Utilization           PASS    52.03% at the floorplan (52% within 1 point), 56.01% routed
Idle power            PASS    10.91% of full load (at most 15%)
Scan shift            PASS    8 of 8 chains
Four-state reset      PASS    no control output unknown after reset
AHB reset             PASS    0 faults
Liberty views         PASS    0.57 ps (at most 2 ps)
Bench at FTQ depths   PASS    every run at depths 12, 21 and 24
Cell breakdown        PASS    0 cells unclassified
Spares                PASS    every spare at its place from the placement
Floorplan             PASS    14 of 14, outline 1.4995 and 42,865 um2, pin order kept
Directed runs         PASS    8 of 8 on the routed netlist
Abstract              PASS    909 signal pins on their released edges in the released order,
                              size 169.074 by 253.53 um
====================  ======  ==============================================================

On tall-2c every check passed but the Liberty check, with an insertion delay of 319.7
ps, 7.79% SLVT and 12.42% idle power. ``make tall-floorplan-faults`` and ``make
tall-lef-faults`` failed on every bad input on tall-2d's layout, each with its own line.

5. Liberty views
================

The Liberty check times the block and a top that holds the block's SS view in sessions
of their own, and compares their port slacks. On tall-2c, with the SDC's derates, the
worst input path of the decode group in the block ran from ``dec_ready`` to
``u_next_select.saved_valid`` at +171.3 ps, and the view gave +174.4 ps, 3.03 ps
optimistic against the limit of 2 ps::

   SS     decode  input   setup    171.337   174.363       3.03    0.00  over   dec_ready -> u_next_select.saved_valid$_DFFE_PP_/D
   CHECK liberty FAIL 3.03ps difference<=2.0ps

Tall-2b, with the same pins and another placement, gave 5.35 ps on the same path.
Without derates the worst ``dec_ready`` path ends at the decode output register's clock
gate (``u_output_gate.u_cell/ENA``), which sets the view's arc. The path to
``saved_valid`` ran from the west pin at 119.7 um to the loop centre, about 215 um,
through a deep cone, so the 10% cell derate took more from it than from the view's
lumped arc, and it became the worst path only with derates. In the grade's ECO and in
the 256x256 derivative the clock gate's path is the worst in both, and their checks
pass. The decode pins' proportional places lay low against the array (design review,
R94), so tall-2d moves them north until their middle stands level with the array's,
which puts ``dec_ready`` at 196.2 um, near the loop centre's height (193.8 um)::

   CHECK liberty PASS 0.57ps difference<=2.0ps

.. figure:: tall-2.png
   :width: 300

   Routed layout of tall-2d with the units in colour: queue and predecode green, cache
   yellow, next select and NLP cyan, F3 check, FTQ and predictors magenta, AHB slave
   red, spares dark green.

6. Not checked
==============

Tall-2a's and tall-2b's own checks were not run but for the Liberty check of tall-2b.
The flow's timing of the four layouts is the stage's own, and their sign-off figures
are the command's.
