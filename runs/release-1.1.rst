.. ===========================================================================
.. release-1.1.rst
.. Record of the release run of the fetch unit at FTQ depth 21
.. ===========================================================================

===========================
release-1.1: release run
===========================

1. Run
======

Release-1.1 built commit 22ae837 from a clean checkout in an empty build
folder at 8 threads, with three commands one after the other on the same
layout:

1. ``make signoff``: the rebuild to GDS and views, every check of the
   sign-off command, and ``make checks``;
2. ``make handoff``: the hand-off folder with its manifest;
3. ``signoff run signoff/ifu.toml --release -D build=build/ifu --out
   build/signoff/release``: the release bars, with nothing open.

Commit 22ae837 has the RTL, constraints and flow of signoff-9 (commit
47f7a5f), with the FTQ at 21 entries. It adds the interface's rule on the
order of a redirect and its entry's update, the bench's check of that rule,
the queue monitor in ``make check-bench-depths``, the design review of the
depth change and the integration notes at depth 21. The routed DEF of
release-1.1 equals that of signoff-9, byte for byte. ``make check-cells``
ran on the same build folder afterwards.

.. figure:: release-1.1.png
   :width: 400

   Routed layout of release-1.1, with the units in colour.

2. Results
==========

The sign-off run of ``make signoff`` ended with::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the same layout, with the sign-off's SS parasitics, gave::

    CHECK clock_tree PASS transition=45.5ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 314.8ps insertion<=350.0ps
    CHECK slvt_share PASS 1.19% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.55% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 1.33ps difference<=2.0ps
    CHECK bench_depths PASS - -
    CHECK cell_breakdown PASS 0 unclassified=0

The hand-off ended with::

    sign-off verdict   SIGNOFF PASS
    same layout        yes, each layout file that the sign-off read equals the one handed off
    61 files listed in build/ifu/handoff/MANIFEST.txt

The release run ended with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out.

The main figures of the release are listed below beside those of
release 1.0.

==============================  ===========  ===========
Figure                          release-1.0  release-1.1
==============================  ===========  ===========
Commit                          a2d2a5f      22ae837
FTQ depth                       16           21
Setup slack, func, SS (ps)      71.5         64.7
Hold slack, func, FF (ps)       9.9          7.9
Clock latency, SS (ps)          241          245
Clock skew (ps)                 22.9         34.7
Insertion delay, derated (ps)   296.1        314.8
Worst clock transition (ps)     44.7         45.5
IR drop (%)                     1.60         1.64
Idle over full-load power (%)   10.75        10.55
Power, workload (mW)            116.7        118.0
Placed cells                    45,897       49,671
Die area (um2)                  41,775       42,886
Router and DRC violations       0 and 0      0 and 0
==============================  ===========  ===========

3. Closed and open
==================

Every check of the sign-off command passes or has nothing to judge, the
release bars pass, signoff/pending is empty and every own check passes.
Four checks have nothing to judge: no frozen start, no antenna rules in the
kit, no hardened sub-block and no listed fault. The mutant check passes with
one survivor, which is equivalent (tb/README.rst, section 8).

Release 1.0 was rebuilt from commit a2d2a5f in an empty build folder at 8
threads with ``make views``, and its routed DEF equalled that of release-1.0
byte for byte. Its lock check (``signoff run --only lock``) now fails on the
changed outline goal of the locked limits, and the rest of its sign-off was
not run again.

What stays open is listed in the weak points of *Hairstreak IFU: release
history*, section 12: hold at FF has
7.9 ps, the clock slew 4.5 ps to its limit, the placed count holds for this
flow only, the views are pessimistic on output paths by the block's clock
reconvergence credit, and the macro figures are estimates from typical-only
views.
