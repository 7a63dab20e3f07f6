.. ===========================================================================
.. release-1.7.rst
.. Record of the release run of release 1.7
.. ===========================================================================

===========================
release-1.7: release run
===========================

1. Run
======

Release-1.7 built and signed off commit e323012 from a clean checkout in an empty build
folder at 8 threads. The run took three commands:

1. ``make signoff``: the rebuilds of release 1.1's layout and of the base with spares
   side by side, each held to the sha256 of its routed DEF, then side by side the
   metal-only change on the base with the sign-off of ``signoff/ifu_metal.toml`` and
   its own checks, the 950 MHz grade (``make GRADE=950``), held to the sha256 of its
   routed DEF, with its functional ECO and the sign-off of
   ``signoff/ifu_950_eco.toml`` and its own checks, and the derivative (``make
   BASE=wide``) with the sign-off of ``signoff/ifu_wide_data.toml`` and its own checks,
   the three sign-off runs in the two slots;
2. ``make handoff``: the hand-off folders of the change, of the grade's ECO and of the
   derivative, with their manifests;
3. ``signoff run ... --release`` on ``signoff/ifu_metal.toml``,
   ``signoff/ifu_950_eco.toml`` and ``signoff/ifu_wide_data.toml``, each with its own
   output folder, on the layouts that the first command built. Each started as soon as
   its layout's sign-off in the first command had ended, in the same two slots.

``make signoff-start`` was not run. The test command (``make ci``) passed in a clean
checkout with an empty environment and an empty HOME on commit dd64257, in 26.8
minutes beside the sign-off run signoff-18, and on commit 27f7622, which adds to this
run's commit only the tools' notes and its early sign-off runs side by side, in 20.0
minutes with the machine to itself. Both gave ``CHECK directed PASS 8 8`` on release
1.5's RTL and on the derivative's, and ``CHECK directed_release PASS 4 4``.

.. figure:: release-1.7.png
   :width: 400

   Routed layout of the derivative in release-1.7, with the units in colour: four
   256x256 data macros in two rows of facing pairs, the other macros where the block
   has them.

2. Results
==========

``make signoff`` passed in 88.5 minutes and ``make handoff`` in 2 minutes. Release
1.1's, the base's and the grade's routed DEFs were rebuilt byte for byte, and the
change's, the grade ECO's and the derivative's routed DEFs equal those of their
sign-off runs::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   metal-start-check: build/ifu_spare/6_final.def is release 1.4's routed DEF
   grade-eco-start-check: build/ifu_950/6_final.def is release 1.3's routed DEF
   4a7cd228...  build/ifu_metal/6_final.def       (signoff-16, release-1.5, release-1.6)
   0946ac2a...  build/ifu_950_eco/6_final.def     (signoff-17, release-1.6)
   3f173261...  build/ifu_wide_data/6_final.def   (signoff-18)

The three sign-off runs of ``make signoff`` ended with::

   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_wide_data: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

and the three release runs with nothing open, each report marking the run as a release
(``"release": true``) with no check left out::

   PASS  frozen       18 of 18 items passed, 512 s
   PASS  faults       2 of 2 items passed, 26 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels

   PASS  frozen       7 of 7 items passed, 531 s
   PASS  faults       2 of 2 items passed, 7 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

   PASS  frozen       4 of 4 items passed, 440 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifu_wide_data: 31 passed; not applicable: antenna, levels, faults

The derivative's release run took 33 minutes, and the change's and the grade ECO's 37
and 38 minutes once they had a slot. The whole run, from the start of ``make signoff``
to the end of the last release run, took 2 hours. The list of open items held the
derivative's LEF, a row of the project's own, which the sign-off does not judge.

The own checks passed on the three layouts. On the derivative, with the sign-off's SS
parasitics, they gave::

   CHECK clock_tree PASS transition=45.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 285.8ps insertion<=325.0ps
   CHECK slvt_share PASS 2.16% 25.0%
   CHECK utilization PASS 51.56%,core=202.770um core=202.77um
   CHECK idle_power PASS 10.73% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 0.51ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0
   CHECK directed_netlist PASS 8 8
   CHECK lef_abstract PASS 0 0 (files not equal by sha256)

The derivative's hand-off compares every file of its build with release 1.5's block::

   changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
   changed  views/ifu.lef
   changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
   changed  views/ifu_func.sdc, views/ifu_shift.sdc
   changed  scan/scan_chains.txt
   changed  layout/macros.txt
   equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
   macro list: 16 macros in build/ifu_wide_data/reports/macros.txt
   CHECK lef_abstract PASS 0 0 (files not equal by sha256)

The LEF differs from release 1.5's in the supply pins' shapes below M8, which draw the
derivative's own grid, and in nothing else that the core reads. That target stays open
in tb/pending. The change's and the grade ECO's hand-offs are those of release-1.6, and
their LEFs equal their starts'.

3. Against the base
===================

The derivative's main figures are listed below beside those of release 1.5's block,
whose layout is release 1.4's base with eight nets changed, both from this run. Slacks
are the sign-off's at SS for setup and at FF for hold, insertion delays carry the
constraints' derates, and congestion is that of the placement trial's global routes
(runs/wide-1.rst, the base and wide-1b).

=====================================  ===========  ===========
Figure                                 1.5 block    Derivative
=====================================  ===========  ===========
Setup slack, func, SS (ps)             +52.7        +70.4
Hold slack, func, FF (ps)              +9.8         +10.0
Setup slack, func, TT / FF (ps)        +203.1 /     +213.0 /
                                       +261.4       +261.4
Worst class at SS, routed (ps)         FTQ +60.5    FTQ +84.8
NLP loop at SS, routed (ps)            +323.6       +329.3
Data macros to F2 at SS, routed (ps)   +553.6       +595.6
Usage of the signal layers, global     12.09%       12.70%
routes at placement
Die share above what routing can       3.6%         4.2%
fill, global routes at placement
Wire length, routed (um)               479,549      485,650
Placed cells, no fill, decap or tap    49,444       46,766
Macros                                 20           16
Macro area (um2)                       15,510       15,446
Power, workload (mW)                   117.8        108.1
Static IR drop                         1.59%        1.49%
Insertion delay of clk, SS (ps)        323.3        285.8
Idle over full-load power, cells       11.18%       10.73%
SLVT share of cells                    3.19%        2.16%
Die area (um2)                         42,886       42,886
Utilisation at the floorplan           51.98%       51.56%
=====================================  ===========  ===========

The routed class slacks come from ``scripts/path_classes.tcl`` with each layout's own
extraction (runs/wide-2.rst).

4. Not run
==========

``make signoff-start`` was not run at this release. The derivative's sign-off has no
fault entries, since the fault patches of the directed tests apply to
``metal/icache.sv``, which the derivative replaces.
