.. ===========================================================================
.. release-1.4.rst
.. Record of the release run of release 1.4
.. ===========================================================================

===========================
release-1.4: release run
===========================

1. Run
======

Release-1.4 built commit 1952e78 from a clean checkout in an empty build
folder at 8 threads, and signed off and handed off commit 8017949, which
differs only in how ``make signoff`` starts its sign-off runs (below). The
run took four commands:

1. ``make signoff``: the rebuild of release 1.1's layout from ``rtl/`` and the
   check of its routed DEF against release 1.1's sha256, then side by side
   the ECO of release 1.2 with its equivalence proof, finish, views, the
   sign-off of ``signoff/ifu_eco.toml`` and its own checks; the 950 MHz grade
   (``make GRADE=950``) with the sign-off of ``signoff/ifu_950.toml`` and its
   own checks; and the base with spares (``make BASE=spare``) with the
   sign-off of ``signoff/ifu_spare.toml`` and its own checks, the spare list
   among them;
2. ``make handoff``: the hand-off folders of the three layouts with their
   manifests;
3. ``signoff run ... --release`` on ``signoff/ifu_spare.toml``,
   ``signoff/ifu_950.toml`` and ``signoff/ifu_eco.toml``, two at a time, each
   with its own output folder and on the layout that the first command built;
4. ``make signoff-start``: the sign-off and own checks of release 1.1.

In the first ``make signoff``, release 1.1's layout was rebuilt and its routed
DEF found equal to release 1.1's, and the three layouts were rebuilt with the
routed DEFs below. The three sign-off runs then ran side by side with the own
checks, with ``make signoff-start``, started early in the same checkout, and
with the test command in another checkout, and the kernel killed the sign-off
runs of the base and of the grade and that of ``make signoff-start`` for lack
of memory::

   Out of memory: Killed process 1298 (python3) total-vm:12111992kB, anon-rss:7512576kB
   Out of memory: Killed process 2629 (python3) total-vm:11636408kB, anon-rss:6821064kB

Commit 8017949 makes the sign-off runs of ``make signoff`` hold one of two
slots (``scripts/in_slot.sh``) and changes nothing else. The checkout was
brought to it with ``git pull`` and ``make signoff`` run again on the same
build folder: every stage found its inputs unchanged, and the three sign-offs
and the own checks ran again, two sign-offs at a time. The hand-off, the
release runs, two at a time, and ``make signoff-start`` followed on that
commit.

Commit 1952e78 has the flow and settings with which the layout of signoff-15
was built (commit 1ec1e1a, run spare-2), and that run's rows of
``runs/signoff.csv``.

.. figure:: release-1.4.png
   :width: 400

   Routed layout of the base with spares in release-1.4, with the units in
   colour and the 65 spare clusters in dark green.

2. Results
==========

Release 1.1's routed DEF was rebuilt byte for byte, and the routed DEFs of the
three layouts equal those of their sign-off runs::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   c119e34d...  build/ifu_spare/6_final.def   (signoff-15)
   cabffebe...  build/ifu_950/6_final.def     (signoff-12, release-1.3)
   c71379fb...  build/ifu_eco/6_final.def     (release-1.2, release-1.3)

The three sign-off runs of the second ``make signoff`` ended with::

   SIGNOFF PASS ifu_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults

The own checks on the base's layout, with the sign-off's SS parasitics, gave::

   CHECK clock_tree PASS transition=47.1ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 323.3ps insertion<=325.0ps
   CHECK slvt_share PASS 3.19% 25.0%
   CHECK utilization PASS 51.98%,core=202.770um core=202.77um
   CHECK idle_power PASS 11.18% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 0.51ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0

and those on the ECO's and the grade's layouts the figures of release-1.3.
The base's release run ended with SIGNOFF PASS and nothing open, in 35
minutes::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_spare: 31 passed; not applicable: antenna, levels, faults

The base's hand-off compares every file of its build with release 1.2's::

   changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
   equal    views/ifu.lef
   changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
   changed  views/ifu_func.sdc, views/ifu_shift.sdc
   changed  scan/scan_chains.txt
   equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
   must be equal: views/ifu.lef, equal

and holds ``spares/spares.txt``, 1,105 lines of spares and ties. In the
grade's and the ECO's hand-offs, the DEF, the netlist, the views, the scan
chain list and the feed points equal those of release-1.3. Their GDS files
have the same size and differ in 2,392 of 79,270,606 bytes, the first of them
in the library's date record; the comparison was not taken further.

The grade's and the ECO's release runs, side by side, ended the same way in
38 and 36 minutes::

   SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults

Each of the three reports marks its run as a release (``"release": true``),
with no check left out. The second ``make signoff`` took 84 minutes with two
sign-off slots, the hand-offs 33 seconds, and the release runs 35, 38 and 36
minutes. The test command (``make ci``) passed on commit 1952e78 in a clean
checkout with an empty environment in 21.7 minutes, while the first ``make
signoff`` of this run was using the machine.

``make signoff-start``, the sign-off and own checks of release 1.1 on the
same commit, started when the ECO's release run ended; its outcome is
recorded below.

3. Sign-off of release 1.1
==========================

In release-1.4, ``make signoff-start`` on commit 8017949 signed off release
1.1's rebuilt layout::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks were still running when the machine was shut down, and their
output was lost with the build folder, so none of them was seen in this run.

``make signoff-start`` was therefore run again on commit aadf108, which
differs from 8017949 only in documents and records, from a clean checkout in
an empty build folder at 8 threads. It rebuilt release 1.1's layout, whose
routed DEF has release 1.1's sha256 (f269262b...), signed it off and ran its
own checks, in 38 minutes::

   SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults
   CHECK clock_tree PASS transition=45.5ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 314.8ps insertion<=325.0ps
   CHECK slvt_share PASS 1.19% 25.0%
   CHECK utilization PASS 52.05% 52.0+-1.0%
   CHECK idle_power PASS 10.55% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 1.33ps difference<=2.0ps
   CHECK bench_depths PASS - -

The test command (``make ci``) also passed on commit aadf108 in a clean
checkout with an empty environment, in 22.5 minutes, side by side with that
run.

4. Against releases 1.2 and 1.1
===============================

The main figures of the base are listed below beside those of release 1.2 and
release 1.1, each from its own release run (release-1.4, release-1.3 and
release-1.1). Slacks are the sign-off's at SS for setup and at FF for hold,
the worst of each class by ``scripts/path_classes.tcl``'s classes on the
sign-off's endpoint table, and insertion delays carry the constraints'
derates.

=====================================  ===========  ===========  ===========
Figure                                 1.1          1.2 (ECO)    1.4 base
=====================================  ===========  ===========  ===========
Setup slack, func, SS (ps)             +64.7        +31.1        +52.7
Hold slack, func, FF (ps)              +7.9         +7.9         +9.8
Redirect and update inputs (ps)        +64.7        +31.1        +52.7
I-TLB response input (ps)              +65.5        +65.5        +63.6
Refill input (ps)                      +66.7        +66.9        +70.8
Decode ready input (ps)                +115.2       +115.2       +103.4
FTQ (ps)                               +84.3        +84.1        +78.9
Predictors (ps)                        +78.5        +42.2        +87.9
Next select (ps)                       +100.9       +100.8       +90.9
F2 to F4 check (ps)                    +118.1       +118.1       +92.2
Data and tag macros' inputs, loop      +147.5       +147.6       +229.8
(ps)
NLP macros' inputs, loop (ps)          +190.0       +189.8       +332.9
Decode outputs (ps)                    +146.2       +149.1       +279.8
I-TLB address output (ps)              +139.0       +139.0       +187.8
AHB inputs (ps)                        +735.1       +735.1       +742.1
SLVT share (%)                         1.19         1.19         3.19
Placed cells                           49,671       49,779       49,444
Spares and ties                        --           --           1,040 and
                                                                 65
Logic cells as placed, spares apart    49,671       49,779       48,339
Utilization, floorplan / routed (%)    52.05 /      52.05 /      51.98 /
                                       55.84        55.87        55.95
Power, workload (mW)                   118.0        118.1        117.8
Leakage (mW)                           2.62         2.62         2.64
Idle over full-load power (%)          10.55        10.57        11.18
IR drop (%)                            1.64         1.64         1.59
Insertion delay, SS / TT / FF (ps)     314.8 /      314.9 /      323.3 /
                                       229.8 /      229.8 /      238.6 /
                                       196.5        196.5        205.5
Clock skew, sign-off (ps)              34.7         34.7         30.6
Port registers from their mean (ps)    25.3         25.4         18.8
=====================================  ===========  ===========  ===========

The base gives back most of the margin that the ECO took: +52.7 ps of setup
against +31.1 ps, on the redirect and update inputs, where the ECO's compare
and held release sit, against +64.7 ps in release 1.1. The loop and the
output classes gain from the lower strip density, which spreads the logic
before the macros' pins, and the F2 to F4 check and the next select lose
about 10 to 25 ps against release 1.1. Hold at FF rose to +9.8 ps. The spares
cost 142 um2 of cells and 0.02 mW of leakage. The idle ratio rose by 0.6
points and the insertion delay by 8.4 ps at SS, from the new placement and
tree; the latest sink is the clock pin of ``u_btb.g_way[0]``.


