.. ===========================================================================
.. release-1.5.rst
.. Record of the release run of release 1.5
.. ===========================================================================

===========================
release-1.5: release run
===========================

1. Run
======

Release-1.5 built and signed off commit 143361a from a clean checkout in an empty
build folder at 8 threads. The run took four commands:

1. ``make signoff``: the rebuilds of release 1.1's layout and of the base with spares
   side by side, each held to the sha256 of its routed DEF, then side by side the
   metal-only change on the base (``make metal``) with its equivalence proof, the
   sign-off of ``signoff/ifu_metal.toml`` and its own checks, and the 950 MHz grade
   (``make GRADE=950``) with the sign-off of ``signoff/ifu_950.toml`` and its own
   checks, in the two sign-off slots;
2. ``make handoff``: the hand-off folders of the change and of the grade with their
   manifests, and the change's mask comparison with the base's GDS;
3. ``signoff run ... --release`` on ``signoff/ifu_metal.toml`` and
   ``signoff/ifu_950.toml``, side by side, each with its own output folder and on the
   layout that the first command built;
4. ``make signoff-start``: the sign-off and own checks of release 1.1.

The test command (``make ci``) passed on commit deffe00, which differs from 143361a
only in records and documents, in a clean checkout with an empty environment, in
1,196 s (19.9 minutes), while this run's ``make signoff`` was using the machine.

.. figure:: release-1.5.png
   :width: 400

   Routed layout of the 850 MHz block of release 1.5 in release-1.5, with the units in
   colour and the 65 spare clusters in dark green. At this scale it equals the base's;
   runs/metal-1.png shows the changed nets.

2. Results
==========

``make signoff`` passed in 53.6 minutes. Release 1.1's and the base's routed DEFs were
rebuilt byte for byte, and the change's and the grade's routed DEFs equal those of
their sign-off runs::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   metal-start-check: build/ifu_spare/6_final.def is release 1.4's routed DEF
   4a7cd228...  build/ifu_metal/6_final.def   (signoff-16)
   cabffebe...  build/ifu_950/6_final.def     (signoff-12, release-1.3, release-1.4)

The stage confirmed that only ``refill_owed`` and ``owed_ok`` change, took
``spare_38_6``, proved the patched netlist equal to the changed RTL, and routed the
eight changed nets on M2 to M4 with no router violation. The two sign-off runs ended
with::

   PASS  frozen       18 of 18 items passed, 357 s
   PASS  faults       2 of 2 items passed, 4 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults

The own checks on the change's layout, with the sign-off's SS parasitics, gave::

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
   CHECK directed_netlist PASS 4 4
   CHECK held_flags PASS 0 0

The spare check held every spare and tie to the base's cell and place, and every spare
that the change leaves free to the base's connections (``spares used: 1 spare_38_6``).
The directed tests passed their four runs on the change's routed netlist. The grade's
own checks gave the figures of release-1.3 and release-1.4.

``make handoff`` took 24 s. The change's manifest compares each file with the base's::

   changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
   equal    views/ifu.lef
   changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
   equal    views/ifu_func.sdc, views/ifu_shift.sdc
   equal    scan/scan_chains.txt
   equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
   must be equal: views/ifu.lef, equal

and its mask comparison of the GDS with the base's gave::

   # Metal masks changed: M1 V1 M2 V2 M3 V3 M4
   # Base layers changed: none

``spares/spares.txt`` marks ``spare_38_6`` as used and the other 1,039 spares and 65
ties as free. The grade's manifest finds its LEF equal to the base's.

The two release runs, side by side, ended with nothing open, each report marking the
run as a release (``"release": true``) with no check left out, in 33 and 35 minutes::

   PASS  faults       2 of 2 items passed, 4 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults

At a release the sign-off counts the design's own bench alone, so the directed tests
ran there only through the faults check; the own checks ran them on the routed
netlist.

3. Sign-off of release 1.1
==========================

The fourth command of the release run was cut off when the machine stopped, after the
sign-off's routing check had passed, and its outcome was lost with the build folder.
It was run again on commit 7f0b892, which differs from 143361a only in records and
documents (README, specification section 13.5, run records and tools/README.rst), from
a clean checkout in an empty build folder at 8 threads. It took 2,130 s (35.5 minutes):
the layout of release 1.1 was rebuilt from the released RTL, its routed DEF had
release 1.1's sha256 (``f269262b...``), and the sign-off took 1,343 s and ended with::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 307 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on release 1.1's layout::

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

The test command (``make ci``) passed again on commit 7f0b892 in a clean checkout with
an empty environment and an empty HOME, in 1,478 s (24.6 minutes), while this sign-off
ran beside it. Its directed tests passed on the changed RTL and stopped at their fault
on release 1.4's RTL::

   CHECK directed PASS 4 4
   CHECK directed_release PASS 4 4

4. Against release 1.4's base
=============================

The main figures of the change are listed below beside those of the base, each from its
own release run (release-1.5 and release-1.4). Slacks are the sign-off's at SS for setup
and at FF for hold, and the worst of each class by ``scripts/path_classes.tcl``'s
classes on the sign-off's endpoint table. The output classes were not read again,
since the change touches no output's logic.

=====================================  ===========  ===========
Figure                                 1.4 base     1.5 change
=====================================  ===========  ===========
Setup slack, func, SS (ps)             +52.7        +52.7
Hold slack, func, FF (ps)              +9.8         +9.8
Redirect and update inputs (ps)        +52.7        +52.7
I-TLB response input (ps)              +63.6        +58.1
Refill input (ps)                      +70.8        +70.8
Decode ready input (ps)                +103.4       +103.4
FTQ (ps)                               +78.9        +78.9
Predictors (ps)                        +87.9        +87.9
Next select (ps)                       +90.9        +90.9
F2 to F4 check (ps)                    +92.2        +84.4
Data and tag macros' inputs, loop      +229.8       +229.8
(ps)
NLP macros' inputs, loop (ps)          +332.9       +332.9
AHB inputs (ps)                        +742.1       +742.1
SLVT share (%)                         3.19         3.19
Placed cells                           49,444       49,444
Spares used                            0            1
Cells added, removed, moved, resized   --           0, 0, 0, 0
Nets rerouted                          --           8
Signal wire (um)                       479,531      479,549
Utilization, floorplan / routed (%)    51.98 /      51.98 /
                                       55.95        55.95
Power, workload (mW)                   117.8        117.8
Leakage (mW)                           2.64         2.64
Idle over full-load power (%)          11.18        11.18
IR drop (%)                            1.59         1.59
Insertion delay, SS / TT / FF (ps)     323.3 /      323.3 /
                                       238.6 /      238.6 /
                                       205.5        205.5
Clock skew, sign-off (ps)              30.6         30.6
Port registers from their mean (ps)    18.8         18.8
Masks changed against the base         --           M1 to M4,
                                                    V1 to V3
=====================================  ===========  ===========

The change keeps the base's worst setup and hold, its tree, power and drop. The I-TLB
response class lost 5.5 ps, since the response now reaches ``refill_owed`` through
the spare AO22, and the F2 to F4 check lost 7.8 ps on ``u_address_check.f3_request``,
whose cone holds the net ``_34674_`` that the AO22 now loads too. Both stay more than
30 ps above the worst path.
