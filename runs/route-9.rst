.. ===========================================================================
.. route-9.rst
.. Record of the first layout after the AHB slave change
.. ===========================================================================

===========================================
route-9: AHB slave change, idle power short
===========================================

1. Run
======

Route-9 is the layout of the AHB slave change (design review finding R22),
built with make at 8 threads in build/ifu5, in about 8 minutes to GDS and
views. Sign-off then ran its logic, layout, timing and deck checks on it, and
the project's own checks ran on the same database.

2. Results and failing items
============================

Every sign-off check that ran passed, crossings included, with the raw fabric
reset at the early address flop listed under a scheme of its own. The router
closed with no violation. The idle-power check failed::

    idle over full load at ss: 2.3480 / 15.3230 mW = 15.32%
    CHECK idle_power FAIL 15.32% 15.0%

The power groups at SS, against the signoff-4 layout with the same bench, are
listed below (mW).

=====================  =========  =======
Group                  signoff-4  route-9
=====================  =========  =======
Load, sequential       7.360      7.354
Load, combinational    3.945      3.689
Load, clock            4.386      4.280
Load, cells            15.691     15.323
Idle, sequential       0.986      0.989
Idle, clock            1.090      1.131
Idle, cells            2.293      2.348
Ratio                  14.61%     15.32%
=====================  =========  =======

The AHB change itself moves neither window. The new placement spends less
combinational power under load, and a little more clock power in the idle
window, so a ratio with 0.4 points of margin went over.

3. Diagnosis and fix
====================

In the idle window 879 registers still ran on the free clock. 346 of them
were the decode output register, which loaded through a mux on its own
condition and so kept its clock pins toggling while decode stalled. The
specification's plan of under a tenth of the registers on the free clock did
not hold.

The decode output register now has a root clock gate of its own, whose enable
is the register's load condition. On the layout of signoff-5 the check reads
10.80% with the flow's own extraction.
