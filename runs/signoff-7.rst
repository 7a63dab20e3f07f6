.. ===========================================================================
.. signoff-7.rst
.. Record of the sign-off with held port nets and the clock slew ECO
.. ===========================================================================

==================================================
signoff-7: held port nets, clock slew ECO, release
==================================================

1. Run
======

Signoff-7 rebuilt commit c88d2ac in an empty build folder (build/ifu9) at 8
threads, in about 8 minutes to GDS and views. Against signoff-6, the tree
stage holds the nets between the ports and their buffers, and the ECO gives a
clock net that reads over 47 ps at SS a larger driver. The sign-off command
then ran every check and recorded runs/signoff.csv, and ``make checks`` ran on
the same layout with the sign-off's SS parasitics. ``make ci`` passed on the
same commit in another empty build folder.

.. figure:: signoff-7.png
   :width: 400

   Routed layout of signoff-7, with the units in colour.

2. Results
==========

The ECO took one clock round::

    routed: setup 55.5509033203125 ps, hold 9.417938232421875 ps, 0 data and 1 clock limit misses
    clock net clknet_4_3__f_clk_free: clkbuf_4_3__f_clk_free now BUFx8_ASAP7_75t_SL
    clock round 1: setup 55.5509033203125 ps, hold 9.417938232421875 ps, 0 data and 0 clock limit misses

The sign-off command ended with::

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks gave::

    CHECK clock_tree PASS transition=44.9ps,trunk_off_M6_M7=0.0um
    CHECK clock_latency PASS 336.0ps insertion<=350.0ps
    CHECK slvt_share PASS 1.22% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.79% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0

The figures against signoff-5 and signoff-6 are listed below.

==============================  =========  =========  =========
Figure                          signoff-5  signoff-6  signoff-7
==============================  =========  =========  =========
Router violations, first route  0          0          0
Route stage time (s)            173        33         30
Setup slack, func, SS (ps)      60.8       66.4       59.9
Hold slack, func, FF (ps)       9.6        9.3        9.4
Clock latency, SS (ps)          264        263        263
Clock skew (ps)                 31.3       32.4       37.0
Insertion delay, derated (ps)   330.4      331.4      336.0
Worst clock transition (ps)     43.0       52.8       44.9
IR drop (%)                     1.60       1.60       1.60
Idle over full-load power (%)   10.88      10.80      10.79
Placed cells                    48,265     49,519     49,016
Port without a buffer           0          1          0
==============================  =========  =========  =========

3. Left open
============

Hold at FF has 9.4 ps, and insertion delay stands 14 ps under its limit,
5.6 ps closer than on signoff-5. Skew rose to 37 ps. The cause of either
change was not traced. The clock slew repair acts
only on a net's driver. A net whose driver is already the largest clock
buffer is reported and left as it is.
