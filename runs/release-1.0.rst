.. ===========================================================================
.. release-1.0.rst
.. Record of the release run of the fetch unit
.. ===========================================================================

===========================
release-1.0: release run
===========================

1. Run
======

Release-1.0 built commit a2d2a5f from a clean checkout in an empty build
folder at 8 threads, with three commands one after the other on the same
layout:

1. ``make signoff``: the rebuild to GDS and views, every check of the
   sign-off command, and ``make checks``;
2. ``make handoff``: the hand-off folder with its manifest;
3. ``signoff run signoff/ifu.toml --release -D build=build/ifu``: the
   release bars, with nothing open.

Commit a2d2a5f has the flow of signoff-8 (commit 44bff6c) and adds the
hand-off target, the Liberty check in ``make checks`` and the integration
notes. The routed DEF of release-1.0 equals that of signoff-8, byte for
byte, and every sign-off figure but the bench's run time is the same.

.. figure:: release-1.0.png
   :width: 400

   Routed layout of release-1.0, with the units in colour.

2. Results
==========

The sign-off run of ``make signoff`` ended with::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the same layout, with the sign-off's SS parasitics, gave::

    CHECK clock_tree PASS transition=44.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 296.1ps insertion<=350.0ps
    CHECK slvt_share PASS 1.19% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.75% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 0.66ps difference<=2.0ps

The hand-off ended with::

    sign-off verdict   SIGNOFF PASS
    same layout        yes, each layout file that the sign-off read equals the one handed off
    61 files listed in build/ifu/handoff/MANIFEST.txt

The release run ended with::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. The main
figures of the release are listed below.

==============================  ===========
Figure                          release-1.0
==============================  ===========
Setup slack, func, SS (ps)      71.5
Hold slack, func, FF (ps)       9.9
Clock latency, SS (ps)          241
Clock skew (ps)                 22.9
Insertion delay, derated (ps)   296.1
Worst clock transition (ps)     44.7
IR drop (%)                     1.60
Idle over full-load power (%)   10.75
Power, workload (mW)            116.7
Placed cells                    45,897
Die area (um2)                  41,775
Router and DRC violations       0 and 0
==============================  ===========

3. Closed and open
==================

Every check of the sign-off command passes or has nothing to judge, the
release bars pass, signoff/pending is empty and every own check passes.
Four checks have nothing to judge: no frozen start, no antenna rules in the
kit, no hardened sub-block and no listed fault.

What stays open is listed in the weak points of *Hairstreak IFU: release
history*, section 12: hold at FF has
9.9 ps, the clock slew 5.3 ps to its limit, the views are pessimistic on
output paths by the block's clock reconvergence credit, and the macro
figures are estimates from typical-only views.
