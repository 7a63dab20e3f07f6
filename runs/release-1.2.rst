.. ===========================================================================
.. release-1.2.rst
.. Record of the release run of the release 1.2 ECO
.. ===========================================================================

===========================
release-1.2: release run
===========================

1. Run
======

Release-1.2 built commit 3157d26 from a clean checkout in an empty build
folder at 8 threads, with three commands one after the other on the same
layout:

1. ``make signoff``: the rebuild of release 1.1's layout from ``rtl/`` and
   the check of its routed DEF against release 1.1's sha256, the ECO from
   ``eco/`` with its equivalence proof, the finish and views, every check
   of the sign-off command on ``signoff/ifu_eco.toml``, and every own check
   (``make eco-checks``);
2. ``make handoff``: the hand-off folder of the ECO's layout with its
   manifest;
3. ``signoff run signoff/ifu_eco.toml --release --out
   build/signoff/release``: the release bars, with nothing open.

Commit 3157d26 has the RTL, the ECO and the flow of signoff-10 (commit
5576b6b), with that run's rows of runs/signoff.csv and records. The routed
DEF of release-1.2 equals that of signoff-10, byte for byte.

.. figure:: release-1.2.png
   :width: 400

   Routed layout of release-1.2, with the units in colour.

2. Results
==========

The make rebuilt release 1.1's layout and found its routed DEF equal to
release 1.1's::

    eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF

and the ECO stage proved its patched netlist equal to the changed RTL
(its verdict: equivalent). The sign-off run of ``make signoff`` ended with::

    PASS  equiv        6 of 6 items passed, 237 s
    PASS  frozen       7 of 7 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 333 s
    PASS  gatesim      24 of 24 items passed, 358 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults

Its gate simulation ran the same_edge part of the branchless run on the
synthesized netlist and on the final netlist of the ECO, and both passed.
The own checks on the same layout, with the sign-off's SS parasitics, gave::

    CHECK clock_tree PASS transition=45.5ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 314.9ps insertion<=350.0ps
    CHECK slvt_share PASS 1.19% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.57% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 1.62ps difference<=2.0ps
    CHECK bench_depths PASS - -
    CHECK eco_except PASS 0 0
    CHECK cell_breakdown PASS 0 unclassified=0

The hand-off ended with::

    work tree          clean (0 changed tracked files, 0 untracked)
    sign-off verdict   SIGNOFF PASS
    same layout        yes, each layout file that the sign-off read equals the one handed off
    61 files listed in build/ifu_eco/handoff/MANIFEST.txt

and its manifest compares every file of the build with release 1.1's::

    changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
    equal    views/ifu.lef
    changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
    equal    views/ifu_func.sdc, views/ifu_shift.sdc
    changed  scan/scan_chains.txt
    equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc

The release run ended with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults

Its report marks the run as a release (``"release": true``), with no check
left out. ``make signoff`` took 36 minutes, the hand-off 6 seconds and the
release run 18 minutes.

3. Against release 1.1
======================

The main figures of the release, with those of the frozen check, are listed
below beside release 1.1's.

==============================  ===========  ===========
Figure                          release-1.1  release-1.2
==============================  ===========  ===========
Commit                          22ae837      3157d26
Interface version               1.1          1.2
Setup slack, func, SS (ps)      64.7         31.1
Hold slack, func, FF (ps)       7.9          7.9
Clock latency, SS (ps)          245          245
Clock skew (ps)                 34.7         34.7
Insertion delay, derated (ps)   314.8        314.9
Worst clock transition (ps)     45.5         45.5
IR drop (%)                     1.64         1.64
Idle over full-load power (%)   10.55        10.57
Power, workload (mW)            118.0        118.1
Placed cells                    49,671       49,779
Die area (um2)                  42,886       42,886
Router and DRC violations       0 and 0      0 and 0
Frozen: ports, pins, pin order  --           0, 0, 0, 0
and outline changed
Frozen: start cells moved,      --           0, 0, 43, all listed
resized, removed
Frozen: cells added             --           151
Frozen: flops added to the      --           1, listed
clock tree
Frozen: nets rerouted           --           293
==============================  ===========  ===========

4. Closed and open
==================

Every check of the sign-off command passes or has nothing to judge, the
release bars pass, signoff/pending is empty and every own check passes on
the ECO's layout. Three checks have nothing to judge: no antenna rules in
the kit, no hardened sub-block and no listed fault. The frozen check passes
with the 43 removed cells and the new flop listed under its exceptions, and
no other change of ports, pins, pin order, outline, placement or clock
tree. The same_edge part, which fails on release 1.1's RTL with ``FTQ
identifier 15 where 10 follows`` (tb/README.rst, section 9.2), passes on the
changed RTL and in the sign-off's gate simulation of the final netlist, so
finding R26 leaves the weak points of *Hairstreak IFU: release history*.
The mutant check passes
with one survivor, the equivalent one of release 1.1 (tb/README.rst,
section 8).

Release 1.1 is the start of every build of this commit: its routed DEF was
rebuilt from ``rtl/`` and found equal to release 1.1's by sha256, in this
run and in signoff-10. The sign-off of release 1.1 itself
(``make signoff-start``) was not run at this commit.

What stays open is listed in the weak points of *Hairstreak IFU: release
history*, section 12: setup at SS has
31.1 ps, half of release 1.1's, hold at FF 7.9 ps, the clock slew 4.5 ps to
its limit, the ECO's patch rests on simulation with the equivalence proof
behind it, the views are pessimistic on output paths by the block's clock
reconvergence credit, and the macro figures are estimates from typical-only
views.
