.. ===========================================================================
.. release-1.6.rst
.. Record of the release run of release 1.6
.. ===========================================================================

===========================
release-1.6: release run
===========================

1. Run
======

Release-1.6 built and signed off commit 1d0ee77 from a clean checkout in an empty build
folder at 8 threads. The run took three commands:

1. ``make signoff``: the rebuilds of release 1.1's layout and of the base with spares
   side by side, each held to the sha256 of its routed DEF, then side by side the
   metal-only change on the base (``make metal``) with the sign-off of
   ``signoff/ifu_metal.toml`` and its own checks, and the 950 MHz grade (``make
   GRADE=950``), held to the sha256 of its routed DEF, with its functional ECO (``make
   grade-eco``), the sign-off of ``signoff/ifu_950_eco.toml`` and its own checks, in the
   two sign-off slots;
2. ``make handoff``: the hand-off folders of the change and of the grade's ECO with
   their manifests and mask comparisons;
3. ``signoff run ... --release`` on ``signoff/ifu_metal.toml`` and
   ``signoff/ifu_950_eco.toml``, side by side, each with its own output folder and on the
   layouts that the first command built.

``make signoff-start`` was not run. The test command (``make ci``) passed on the same
commit in a clean checkout with an empty environment and an empty HOME, in 1,894 s
(31.6 minutes), while this run's ``make signoff`` was using the machine, and again alone after the
release runs, in 1,223 s (20.4 minutes). Both gave ``CHECK directed PASS 8 8`` on the
RTL of release 1.5 and ``CHECK directed_release PASS 4 4`` on release 1.4's.

.. figure:: release-1.6.png
   :width: 400

   Routed layout of the 950 MHz grade with its ECO in release-1.6, with the units in
   colour. At this scale it equals the grade's; runs/grade-eco-1.png shows the five
   cells that the ECO added.

2. Results
==========

``make signoff`` passed in 65.2 minutes and ``make handoff`` in 40 seconds. Release 1.1's, the base's and the grade's
routed DEFs were rebuilt byte for byte, and the change's and the grade ECO's routed DEFs
equal those of their sign-off runs::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   metal-start-check: build/ifu_spare/6_final.def is release 1.4's routed DEF
   grade-eco-start-check: build/ifu_950/6_final.def is release 1.3's routed DEF
   4a7cd228...  build/ifu_metal/6_final.def     (signoff-16, release-1.5)
   0946ac2a...  build/ifu_950_eco/6_final.def   (signoff-17)

The grade ECO's stages confirmed its scope, checked the hand patch and proved the
patched netlist equal to the changed RTL's synthesis before routing, with exit status 0
(the tool's own line stands in the tool notes' log excerpts)::

   METAL CONES PASS
   ECO PATCH PASS
   route: no router violation

The two sign-off runs of ``make signoff`` ended with::

   PASS  frozen       18 of 18 items passed, 497 s
   PASS  slack        42 of 42 items passed, 517 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels

   PASS  slack        42 of 42 items passed, 476 s
   PASS  frozen       7 of 7 items passed, 542 s
   PASS  faults       2 of 2 items passed, 7 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

The own checks passed on both layouts. On the grade's ECO, with the sign-off's SS
parasitics, they gave::

   CHECK eco_except PASS 0 0
   CHECK clock_tree PASS transition=44.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 309.3ps insertion<=325.0ps
   CHECK slvt_share PASS 3.21% 25.0%
   CHECK utilization PASS 52.26%,core=202.770um core=202.77um
   CHECK idle_power PASS 10.73% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 1.36ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK directed_netlist PASS 8 8
   CHECK held_flags PASS 0 0

and on the metal change::

   CHECK clock_tree PASS transition=47.1ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 323.3ps insertion<=325.0ps
   CHECK idle_power PASS 11.18% 15.0%
   CHECK liberty PASS 0.51ps difference<=2.0ps
   CHECK spares PASS 0 0
   CHECK directed_netlist PASS 8 8
   CHECK held_flags PASS 0 0

The grade ECO's hand-off compares every file of its build with release 1.3's grade::

   changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
   equal    views/ifu.lef
   changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
   equal    views/ifu_func.sdc, views/ifu_shift.sdc
   equal    scan/scan_chains.txt
   equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
   must be equal: views/ifu.lef, equal
   Metal masks changed: M1 M1.pin V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   Base layers changed: well well.pin fin P_SUB.pin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY

The metal change's hand-off is that of release-1.5: its LEF equals the base's, its masks
differ on M1 to M4 and V1 to V3 only, and ``gds_masks: no base layer changed``.

The two release runs, side by side, ended with nothing open, each report marking the run
as a release (``"release": true``) with no check left out, in 33 and 36 minutes::

   PASS  faults       2 of 2 items passed, 15 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels

   PASS  frozen       7 of 7 items passed, 522 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

At a release the sign-off counts the design's own bench alone, so the directed tests
ran there only through the faults check; the own checks ran all eight runs on each
routed netlist.

3. Against release 1.3's grade
==============================

The main figures of the grade's ECO are listed below beside those of release 1.3's
grade. The ECO's come from this run, and the grade's from release-1.3, whose layout this
run rebuilt byte for byte. Slacks are the sign-off's at SS for setup and at FF for hold,
and insertion delays carry the constraints' derates.

=====================================  ===========  ===========
Figure                                 1.3 grade    1.6 ECO
=====================================  ===========  ===========
Setup slack, func, SS (ps)             +45.6        +45.2
Hold slack, func, FF (ps)              +9.0         +9.0
Setup slack, func, TT / FF (ps)        --           +180.4 /
                                                    +227.4
Placed cells                           50,514       50,518
Cells added, removed, moved, resized   --           5, 1, 0, 0
Nets rerouted                          --           16
Cell area (um2)                        7,251.3      7,251.6
Wire length (um)                       488,356      488,391
Power, workload (mW)                   131.9        131.9
Idle over full-load power (%)          10.72        10.73
IR drop (%)                            1.81         1.81
SLVT share (%)                         3.21         3.21
Insertion delay at SS (ps)             309.3        309.3
Worst clock transition (ps)            44.7         44.7
Router and DRC violations              0 and 0      0 and 0
Directed runs on the routed netlist    2 of 8 pass  8 of 8 pass
Masks changed against the grade        --           all from the
                                                    wells to M7
=====================================  ===========  ===========

The ECO keeps the grade's worst setup within 0.4 ps and its hold, its tree, its power
and its drop. On the grade's routed netlist, run with ``make directed-netlist-check``
in the development build, only the two runs of ``flush_miss`` pass, and the four runs
of release 1.5's tests and both runs of ``fault_reset`` stop at the faults.
