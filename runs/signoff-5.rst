.. ===========================================================================
.. signoff-5.rst
.. Record of the sign-off after the second design review
.. ===========================================================================

===================================================
signoff-5: second review's changes, decode gate
===================================================

1. Run
======

Signoff-5 signs off route-11, the layout of commit 1bc48ee, which carries the
AHB slave's reset change (design review R22, R24 and R25) and the decode output
register's clock gate. The flow ran from synthesis to GDS and views in an
empty build folder (build/ifu7) at 8 threads, in about 8 minutes. The sign-off
command then ran every check with the bench of commit 98437da and recorded
runs/signoff.csv, and ``make checks`` ran on the same layout with the
sign-off's SS parasitics.

.. figure:: signoff-5.png
   :width: 400

   Routed layout of signoff-5 (route-11), with the units in colour.

2. Results
==========

The sign-off command ended with::

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks gave::

    CHECK clock_tree PASS transition=43.0ps,trunk_off_M6_M7=0.0um
    CHECK clock_latency PASS 330.4ps insertion<=350.0ps
    CHECK slvt_share PASS 1.18% 25.0%
    CHECK utilization PASS 52.07% 52.0+-1.0%
    CHECK idle_power PASS 10.88% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0

An earlier sign-off run of the same layout failed one check, because the bench
then had 15 runs and the command allows 12::

    FAIL  design       13 of 14 items passed, 84 s
            fail bench/runs: 15 runs (at most 12)

The walk, trap and refill stall runs were then folded into the tlb,
branchless and miss runs, each as a second part with its own checks, and the
run above followed. All other checks of the earlier run passed with the same
figures.

The figures against signoff-4 are listed below.

==============================  =========  =========
Figure                          signoff-4  signoff-5
==============================  =========  =========
Synthesised cells               30,687     30,174
Placed cells                    48,863     48,265
Setup slack, func, SS (ps)      48.9       60.8
Hold slack, func, FF (ps)       9.4        9.6
Clock latency, SS (ps)          261        264
Clock skew (ps)                 23.6       31.3
Insertion delay, derated (ps)   319.6      330.4
Worst clock transition (ps)     47.8       43.0
IR drop (%)                     1.60       1.60
Idle over full-load power (%)   14.61      10.88
Line and branch coverage (%)    99.8/99.5  99.8/99.5
==============================  =========  =========

The decode output register's 346 flops no longer load through muxes, which
removes about 500 synthesised cells, and their clock pins stop in the idle
window. Insertion delay rose by 11 ps with the sixth root gate.

3. Left open
============

Hold at FF has 9.6 ps. Insertion delay stands 20 ps under its limit. The
router's knot of route-10 did not form on this layout, but the flow has no
remedy for it yet.
