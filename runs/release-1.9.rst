.. ===========================================================================
.. release-1.9.rst
.. Record of the release run of release 1.9
.. ===========================================================================

===========================
release-1.9: release run
===========================

1. Run
======

Release-1.9 built and signed off commit b579e17 from a clean checkout in an empty build
folder at 8 threads, with one command, ``make release``:

1. ``make signoff SIGNOFF_ARGS=--release``: the rebuilds of release 1.1's layout and of
   the base with spares side by side, each held to the sha256 of its routed DEF, then
   side by side release 1.5's metal change with release 1.9's on it, the 950 MHz grade
   (held to its DEF's sha256 and its floorplan check) with release 1.6's ECO and
   release 1.9's on it, the 256x256 derivative and the tall derivative, each start held
   to its DEF's sha256, each layout of the release to GDS and views, signed off once
   with the release bars in one of the two slots, and given its own checks;
2. ``make handoff``: the hand-off folders of the four layouts, with their manifests.

``make release`` ended with exit status 0 after 49.5 minutes (2,967 s), the hand-off
included. The test command ran beside it during its first 14 minutes, in another clean
checkout of commit 228be4a, which differs from b579e17 in documents alone, with an
empty environment and an empty HOME, and passed in 832 s (``CHECK directed PASS 17
17``, ``CHECK directed_1.8 PASS 3 3``, both counter read checks of release 1.8 giving
their fault lines, and the floorplan checks of both derivatives passing).

.. figure:: release-1.9.png
   :width: 300

   Routed layout of the 950 MHz grade with release 1.9's ECO in release-1.9, with the
   units in colour: data macros in two rows west of centre, NLP (cyan) at the loop
   centre, tags east, BTB and counters south-east.

2. Results
==========

Every start was rebuilt byte for byte, and each routed DEF of the release equals that
of its sign-off run with ``--record``::

   eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF
   metal-start-check: build/ifu_spare/6_final.def is release 1.4's routed DEF
   metal-fix-start-check: build/ifu_metal/6_final.def is release 1.5's routed DEF
   grade-eco-start-check: build/ifu_950/6_final.def is release 1.3's routed DEF
   grade-fix-start-check: build/ifu_950_eco/6_final.def is release 1.6's routed DEF
   e013d96a...  build/ifu_metal_fix/6_final.def   (signoff-25)
   4816db49...  build/ifu_950_fix/6_final.def     (signoff-26)
   36def9bc...  build/ifu_wide_data/6_final.def   (signoff-22's layout, wide-c)
   6f2b22fe...  build/ifu_tall/6_final.def        (signoff-24)

The four sign-off runs passed their release bars with nothing open, each report marking
the run as a release (``"release": true``)::

   SIGNOFF PASS ifu_tall: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_wide_data: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

The list of open items held the 256x256 derivative's LEF, a row of the project's own,
which the sign-off does not judge. The figures equal those of the recorded runs, as
listed below, setup at SS and hold at FF.

=============  =========  ========  ========  ========
Layout         Setup      Hold      IR drop   Power
=============  =========  ========  ========  ========
ifu_metal      +53.0 ps   +9.8 ps   1.59%     117.8 mW
ifu_950_eco    +45.8 ps   +9.0 ps   1.82%     131.9 mW
ifu_wide_data  +80.7 ps   +9.7 ps   1.49%     108.1 mW
ifu_tall       +86.6 ps   +11.9 ps  1.13%     117.4 mW
=============  =========  ========  ========  ========

Every own check of the four layouts passed, with the same lines as in their recorded
runs, among them on each routed netlist::

   CHECK directed_netlist PASS 16 16
   CHECK counter_reset_top PASS 0 0

The hand-offs of both changes hold their starts' LEFs, and the metal change's masks
differ from the base's in metal alone::

   must be equal: views/ifu.lef, equal
   Metal masks changed: M1 V1 M2 V2 M3 V3 M4
   Base layers changed: none

``released-lef-check`` held both derivatives' LEFs to their first releases' (1ecf5e50
and 210db8ed).

3. Not run
==========

``make signoff-start`` and the sign-offs of the superseded layouts were not run, as the
release run signs off only the layouts that the release holds. The test command did
not have the machine to itself, so its time is no figure of its own.
