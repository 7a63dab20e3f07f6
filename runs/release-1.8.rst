.. ===========================================================================
.. release-1.8.rst
.. Record of the release run of release 1.8
.. ===========================================================================

===========================
release-1.8: release run
===========================

1. Run
======

Release-1.8 built and signed off commit d654458 from a clean checkout in an empty build
folder at 8 threads, with one command, ``make release``:

1. ``make signoff SIGNOFF_ARGS=--release``: the rebuilds of release 1.1's layout and of
   the base with spares side by side, each held to the sha256 of its routed DEF, then
   side by side the metal-only change on the base, the 950 MHz grade (held to the
   sha256 of its routed DEF and to its floorplan check) with its functional ECO, the
   256x256 derivative (``make BASE=wide``) and the tall derivative (``make
   BASE=tall``), each to GDS and views, each signed off once with the release bars in
   one of the two slots, and each with its own checks;
2. ``make handoff``: the hand-off folders of the four layouts, with their manifests.

The release run signed off ``signoff/ifu_metal.toml``, ``signoff/ifu_950_eco.toml``,
``signoff/ifu_wide_data.toml`` and ``signoff/ifu_tall.toml``, each once, with its own
output folder under ``build/signoff``. Release 1.1's layout, release 1.2's ECO, the base
and the unpatched grade are superseded: they were rebuilt byte for byte and not signed
off again.

The test command (``make ci``) passed in a clean checkout with an empty environment and
an empty HOME on commit d1abb97, which adds to this run's commit only documents and the
tools' notes, in 25.7 minutes (1,539 s) with the machine to itself. Its layout jobs ran
two at a time with 7 threads each on the 15 cores. It gave ``CHECK directed PASS 8 8``
on release 1.5's RTL and on the 256x256 derivative's, ``CHECK directed_release PASS 4
4``, and the floorplan checks of both derivatives passed (12 and 14 items).

.. figure:: release-1.8.png
   :width: 300

   Routed layout of the tall derivative in release-1.8, with the units in colour: the
   data array hanging from the north edge, the NLP (cyan) and tag columns east of it,
   and the BTB and counter pairs on the south edge.

2. Results
==========

Every routed DEF was rebuilt byte for byte, and the four layouts' DEFs equal those of
their sign-off runs::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   metal-start-check: build/ifu_spare/6_final.def is release 1.4's routed DEF
   grade-eco-start-check: build/ifu_950/6_final.def is release 1.3's routed DEF
   4a7cd228...  build/ifu_metal/6_final.def       (signoff-16, release-1.5 to 1.7)
   0946ac2a...  build/ifu_950_eco/6_final.def     (signoff-17, release-1.6, 1.7)
   3f173261...  build/ifu_wide_data/6_final.def   (signoff-18, release-1.7)
   b8dc2d9c...  build/ifu_tall/6_final.def        (signoff-21)

The four sign-off runs passed their release bars with nothing open, each report
marking the run as a release (``"release": true``)::

   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_tall: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_wide_data: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

The 256x256 derivative's faults check now judges its two fault entries and passes. The
list of open items held the 256x256 derivative's LEF, a row of the project's own, which
the sign-off does not judge. The sign-off figures are listed below, setup at SS and hold
at FF.

=============  =========  ========  ========  ========
Layout         Setup      Hold      IR drop   Power
=============  =========  ========  ========  ========
ifu_metal      +52.7 ps   +9.8 ps   1.59%     117.8 mW
ifu_950_eco    +45.2 ps   +9.0 ps   1.81%     131.9 mW
ifu_wide_data  +70.4 ps   +10.0 ps  1.49%     108.1 mW
ifu_tall       +81.3 ps   +11.2 ps  1.13%     117.5 mW
=============  =========  ========  ========  ========

The own checks passed on the tall derivative with the sign-off's SS parasitics::

   CHECK clock_tree PASS transition=44.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 314.7ps insertion<=325.0ps
   CHECK slvt_share PASS 1.97% 25.0%
   CHECK utilization PASS 52.03% 52.0+-1.0%
   CHECK idle_power PASS 10.91% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 0.57ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0
   CHECK directed_netlist PASS 8 8
   CHECK lef_new_outline PASS 0 0 (aspect ratio 1.500)

and its floorplan check passed 14 of 14 items, the outline and pin order among them.
The own checks of the other three layouts passed, as in release-1.7. ``make release``
ended with exit status 0 after 91.5 minutes, the hand-off included.

The tall derivative's hand-off compares every file of its build with release 1.5's
block, and its abstract is held to release 1.5's::

   sign-off verdict   SIGNOFF PASS
   same layout        yes, each layout file that the sign-off read equals the one handed off
   changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
   changed  views/ifu.lef, views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
   changed  views/ifu_func.sdc, views/ifu_shift.sdc
   changed  scan/scan_chains.txt, layout/macros.txt
   changed  power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
   macro list: 20 macros in build/ifu_tall/reports/macros.txt
   909 signal pins compared, 348 west, 354 east, 111 south, 96 north on their released edges, 0 at their released place
   CHECK lef_new_outline PASS 0 0 (aspect ratio 1.500)

The other three hand-offs are those of release-1.7, and the change's and the grade
ECO's LEFs equal their starts'.

3. Against the base
===================

The tall derivative's main figures are listed below beside those of release 1.5's
block, whose layout is release 1.4's base with eight nets changed, both from this run.
Slacks are the sign-off's at SS for setup and at FF for hold. The routed class slacks
come from ``scripts/path_classes.tcl`` on each layout's ECO stage with its global-route
parasitics.

=====================================  ===========  ===========
Figure                                 1.5 block    Tall
=====================================  ===========  ===========
Die (um)                               207.09 x     169.07 x
                                       207.09       253.53
Die area (um2)                         42,886       42,865
Utilisation at the floorplan           51.98%       52.03%
Setup slack, func, SS (ps)             +52.7        +81.3
Hold slack, func, FF (ps)              +9.8         +11.2
Worst class at SS, routed (ps)         FTQ +60.5    predictors
                                                    +76.0
NLP loop at SS, routed (ps)            +323.6       +257.9
Data macros to F2 at SS, routed (ps)   +553.6       +636.5
Wire length, routed (um)               479,549      455,719
Placed cells, no fill, decap or tap    49,444       48,071
Power, workload (mW)                   117.8        117.5
Static IR drop                         1.59%        1.13%
Insertion delay of clk, SS (ps)        323.3        314.7
Idle over full-load power, cells       11.18%       10.91%
SLVT share of cells                    3.19%        1.97%
=====================================  ===========  ===========

The tall derivative's NLP loop keeps 65.7 ps less than the block's, since its farthest
loop pins lie farther from the loop centre in the taller array, and still holds over
250 ps.

4. Not run
==========

``make signoff-start`` and the sign-offs of the other superseded layouts were not run,
as the release run signs off only the layouts that the release holds.
