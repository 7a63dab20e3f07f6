.. ===========================================================================
.. releases.rst
.. Release history and weak points of the ifu block
.. ===========================================================================

=====================================
Hairstreak IFU: release history
=====================================

1. Releases
===========

``ifu`` is the instruction fetch unit of the core, one flat hard block on ASAP7 with
20 SRAM macros, and its derivative with four 256x256 data macros holds 16. A second
derivative lays the block out on a tall outline. Every
release is built by a release run from a clean checkout in an empty build folder, with
``make signoff``, ``make handoff`` and the sign-off command's release runs, and every
release stays buildable from its commit. The release runs and their sign-off results are
listed below. Slacks are the sign-off's, setup at SS and hold at FF, in ps, and the
checks are those that passed in the release run, from its record and the run table
(runs/README.rst).

=======  =======  =============  ============  ===========  =====  =====  ======
Release  Commit   Configuration  Layout        Run          Setup  Hold   Checks
=======  =======  =============  ============  ===========  =====  =====  ======
1.9      b579e17  ifu_metal      metal-fix-1b  release-1.9  +53.0  +9.8   32
1.9      b579e17  ifu_950_eco    grade-fix-1e  release-1.9  +45.8  +9.0   32
1.9      b579e17  ifu_wide_data  wide-3b       release-1.9  +80.7  +9.7   32
1.9      b579e17  ifu_tall       tall-3e       release-1.9  +86.6  +11.9  32
1.8      d654458  ifu_metal      metal-1c      release-1.8  +52.7  +9.8   32
1.8      d654458  ifu_950_eco    grade-eco-1e  release-1.8  +45.2  +9.0   32
1.8      d654458  ifu_wide_data  wide-2c       release-1.8  +70.4  +10.0  32
1.8      d654458  ifu_tall       tall-2d       release-1.8  +81.3  +11.2  32
1.7      e323012  ifu_metal      metal-1c      release-1.7  +52.7  +9.8   32
1.7      e323012  ifu_950_eco    grade-eco-1e  release-1.7  +45.2  +9.0   32
1.7      e323012  ifu_wide_data  wide-2c       release-1.7  +70.4  +10.0  31
1.6      1d0ee77  ifu_metal      metal-1c      release-1.6  +52.7  +9.8   32
1.6      1d0ee77  ifu_950_eco    grade-eco-1e  release-1.6  +45.2  +9.0   32
1.5      143361a  ifu_metal      metal-1c      release-1.5  +52.7  +9.8   32
1.5      143361a  ifu_950        grade-2       release-1.5  +45.6  +9.0   31
1.4      8017949  ifu_spare      spare-2m      release-1.4  +52.7  +9.8   31
1.4      8017949  ifu_950        grade-2       release-1.4  +45.6  +9.0   31
1.4      8017949  ifu_eco        eco-1/7       release-1.4  +31.1  +7.9   31
1.3      7cdac8b  ifu_950        grade-2       release-1.3  +45.6  +9.0   31
1.3      7cdac8b  ifu_eco        eco-1/7       release-1.3  +31.1  +7.9   31
1.2      3157d26  ifu_eco        eco-1/7       release-1.2  +31.1  +7.9   31
1.1      22ae837  ifu            size-1, 21    release-1.1  +64.7  +7.9   30
1.0      a2d2a5f  ifu            route-14      release-1.0  +71.5  +9.9   30
=======  =======  =============  ============  ===========  =====  =====  ======

Every release run in the table gave SIGNOFF PASS and passed its release bars with
nothing open. Up to release 1.7 a release run signed off each layout in ``make signoff``
and again in a release run of the same DEF. From release 1.8 on, ``make release`` signs
off each layout of the release once, with the release bars, and the superseded layouts
are rebuilt byte for byte and not signed off again.

2. Release build
================

The build folder ``build/`` may be a link to a cache folder. Stages rerun when the
content of their inputs changes, never on dates. The make targets are listed below.

==============================  ======================================================
Target                          Result
==============================  ======================================================
``make ci``                     the test command: bench, mutants and coverage on release
                                1.1's RTL, the bench on the ECO's RTL, and on the RTL of
                                release 1.9 the bench, mutants, coverage and the faults
                                of the block, the directed tests (release 1.4's RTL
                                seen failing those of release 1.5, and release 1.8's
                                those of release 1.9), the counter read checks on the
                                slave alone and on the block, the bench at FTQ depths
                                12 and 24 and the bench at the grade's period; the bench
                                of the base; the derivative's list check and its bad
                                inputs, bench, bench depths and directed tests on its
                                RTL; the placements of the two
                                derivatives with early sign-off, floorplan check and
                                placed equivalence, and the early sign-off of the
                                base's and the grade's synthesized netlists. Its layout
                                jobs run two at a time with half of the machine's cores
                                each
``make place``                  synthesis, floorplan, power grid, scan, placement
``make route``                  clock tree and routing
``make finish``                 GDS, DEF, netlist and the hand-off views
``make signoff``                the whole rebuild from a clean checkout: release 1.1's
                                layout and the base with spares side by side, each held
                                to its DEF checksum and the base to its floorplan
                                check, then side by side release 1.5's metal change
                                (metal.mk) with release 1.9's on it (metal_fix.mk), the
                                grade, held to its DEF checksum and floorplan check,
                                with release 1.6's ECO (grade_eco.mk) and release 1.9's
                                on it (grade_fix.mk), the 256x256 derivative (wide.mk)
                                and the tall derivative (tall.mk), each start held to
                                its DEF checksum and each layout of the release with
                                its sign-off and own checks. The four
                                sign-off runs share two slots, since three at once run
                                the machine out of memory. Superseded layouts are
                                rebuilt byte for byte and not signed off again
``make release``                ``make signoff`` with ``SIGNOFF_ARGS=--release``, so that
                                each layout of the release is signed off once with the
                                release bars, then ``make handoff``
``make signoff-start``          the sign-off and own checks of release 1.1, the start
``make metal``                  the metal change alone on the built base, in
                                ``build/ifu_metal``: start check, synthesis of
                                ``metal/``, the changed registers, the patch, its
                                equivalence proof, the route of the changed nets, finish
                                and views
``make metal-fix``              release 1.9's metal change alone on release 1.5's, in
                                ``build/ifu_metal_fix``: start check, synthesis of
                                ``fix/``, the changed and new registers, the patch, its
                                equivalence proof, the route of the changed nets, finish
                                and views
``make metal-fix-signoff``      its sign-off and own checks, the spares, the held flags,
                                the directed tests and the counter read check on its
                                netlist among them
``make directed-check``         the directed tests on the RTL of release 1.9;
                                ``directed-release-check`` sees those of release 1.5
                                fail on release 1.4's RTL, ``directed-1.8-check`` those
                                of release 1.9 on release 1.8's, and
                                ``directed-netlist-check`` runs them on a netlist
``make check-counter-reset``    the counter read cut off by a core reset, on the slave
                                alone; ``check-counter-reset-top`` on the block's RTL,
                                ``check-counter-reset-netlist`` on a routed netlist, and
                                the ``-1.8`` targets see release 1.8's fail
``make wide``                   the derivative alone to GDS and views, in
                                ``build/ifu_wide_data``; ``make BASE=wide place`` and
                                the other stage targets run single stages of it
``make wide-signoff``           the derivative's sign-off and own checks, the spares,
                                the directed tests on its netlist and its abstract
                                against release 1.5's (``wide-lef-check``) among them
``make tall``                   the tall derivative alone to GDS and views, in
                                ``build/ifu_tall``; ``make BASE=tall place`` and the
                                other stage targets run single stages of it
``make tall-signoff``           the tall derivative's sign-off and own checks, its
                                floorplan check with the outline and pin order, the
                                directed tests on its netlist and its abstract
                                (``tall-lef-check``) among them;
                                ``tall-floorplan-faults`` and ``tall-lef-faults`` show
                                the two checks failing on bad inputs
``make spare``                  the base with spares alone to GDS and views, in
                                ``build/ifu_spare``; ``make BASE=spare place`` and the
                                other stage targets run single stages of it
``make spare-signoff``          the base's sign-off and own checks, the spare list among
                                them, after the start check of release 1.1
``make eco-signoff``            release 1.2's ECO: start check, synthesis of ``eco/``,
                                patch, layout, equivalence proof, finish, views, sign-off
                                and own checks
``make grade-eco``              the grade's ECO alone on the built grade, in
                                ``build/ifu_950_eco``: start check, synthesis of
                                ``metal/`` with the grade's constraints, the changed
                                registers, the hand patch's check, the patch placed and
                                repaired, its equivalence proof, the held route of the
                                changed nets, finish and views
``make grade-fix``              release 1.9's ECO alone on release 1.6's, in
                                ``build/ifu_950_fix``, with the same steps as
                                ``make grade-eco``
``make grade-fix-signoff``      its sign-off and own checks, the held flags, the
                                directed tests and the counter read check on its netlist
                                among them
``make grade``                  the 950 MHz grade alone to GDS and views, in
                                ``build/ifu_950``; ``make GRADE=950 place`` and the
                                other stage targets run single stages of it
``make grade-signoff``          the grade's sign-off and own checks, after the start
                                check of release 1.1 and the check of the pin file
``make checks``                 the project's own checks on the routed design
``make check-cells``            the placed cells by the step that made them
``make handoff``                the hand-off folders of release 1.9's metal change, of
                                its ECO of the grade and of the two derivatives, each
                                with a manifest that compares each file with its
                                start's, and a macro list.
                                The changes' LEFs must equal their starts', and their
                                GDS files are compared layer by layer: the change's
                                fails on a changed base layer and holds its spare list,
                                with the used spare marked; the ECO's lists the base
                                layers that it changes. The derivative's is compared
                                with release 1.9's block, holds its spare list and its
                                own overlay, and its abstract is held to release 1.5's
                                by ``wide-lef-check``. The tall derivative's is compared
                                with release 1.9's block and holds its spare list, and
                                ``tall-lef-check`` holds each port of its new abstract
                                to its released edge and order. ``released-lef-check``
                                holds both derivatives' LEFs to their first releases'
                                (doc/integration.rst, sections 2 and 15 to 19)
==============================  ======================================================

``make checks`` includes the check of the Liberty views against the routed block
(``check-liberty``). It times a top that holds one instance of the block with its
view at SS and FF, with the port budgets as external delays, and compares the worst
slack of each port group with the block's own. Delay arcs are compared without
derates, and the inputs' setup and hold arcs, which the views write with the
corner's derates, with them. It fails on a difference over 2 ps. On a view with the
port driver's delay added to every arc it failed at 5.13 ps.

``.ci/run`` installs with apt what the test command uses and finds missing (make,
Python 3, Tcl, git, Verilator), and KLayout's Python module with pip. The four tools
of tools/README.rst and ``signoff`` are the machine's own, and the script stops with
their names when one is missing.

3. Release 1.9
==============

Release 1.9 brings every layout of release 1.8 to the RTL of ``fix/`` (specification,
section 17). A block that a way-find hit issues is delivered at F4 on the way-find's
translation, so fetch goes on under an I-TLB that refuses in any rhythm or walks on
every request, and a counter read that the core side did not take ends in ERROR
whatever the order of its crossings. The interface is version 1.3. The layouts are
listed below, each with the sign-off run that recorded it.

- the 850 MHz block: release 1.9's metal-only change on release 1.5's, with spare cells
  alone (``make metal-fix``, runs/metal-fix-1.rst), signed off on
  ``signoff/ifu_metal.toml`` in run signoff-25. Its frozen check holds every cell,
  spare and fill cell and every layer from V4 up to the base's routed DEF;
- the 950 MHz grade: release 1.9's functional ECO on release 1.6's (``make grade-fix``,
  runs/grade-fix-1.rst), signed off on ``signoff/ifu_950_eco.toml`` in run
  signoff-26, with its six new flops and release 1.6's removed gate as the frozen
  check's exceptions;
- the 256x256 derivative, laid out anew from ``fix/wide/files.f`` with release 1.7's
  settings (runs/wide-3.rst, run signoff-22);
- the tall derivative, laid out anew from ``fix/files.f`` on release 1.8's outline,
  which is now a setting, with leaf clusters of up to 60 um and ``dec_ready``'s derated
  cone in SLVT (runs/tall-3.rst, run signoff-24).

All four give SIGNOFF PASS in both modes at SS, TT and FF with the grade overlay, and
every project check passes on each layout. Both derivatives' LEFs equal their first
releases' by checksum, and both changes' LEFs equal their starts'. Release 1.9 is
commit b579e17, built by run release-1.9 (runs/release-1.9.rst) with ``make release``
from a clean checkout in an empty build folder in 49.5 minutes. It rebuilt every start
byte for byte, gave each layout the routed DEF of its recorded run (signoff-22 and
signoff-24 to signoff-26), and signed off the four layouts once each with the release
bars, all with SIGNOFF PASS and 32 checks. The test command passed on commit 228be4a,
which differs from b579e17 in documents alone, in a clean checkout with an empty
environment and an empty HOME, in 832 s beside the release run. Release 1.5's metal change and release 1.6's ECO are
now starts, and release 1.7's and 1.8's derivatives are superseded: ``make BASE=wide
views`` and ``make BASE=tall views`` at commit d654458 build them byte for byte, and
commit d654458 holds the targets that sign off release 1.5's change and release 1.6's
ECO (``make metal-signoff``, ``make grade-eco-signoff``). One target stays open in
tb/pending, the 256x256 derivative's LEF (section 5). The weak points that remain are
listed in section 13.

4. Release 1.8
==============

Release 1.8 is commit d654458, built by run release-1.8 (runs/release-1.8.rst) with
``make release`` from a clean checkout in an empty build folder. It adds the derivative
on a tall outline and keeps the three layouts of release 1.7. The release run signed off
each of the four layouts below once, with the release bars, and rebuilt release 1.1's
layout, release 1.2's ECO start, the base and the unpatched grade byte for byte without
signing them off again. The test command passed on commit d1abb97, which adds to d654458
only documents and the tools' notes, in 25.7 minutes with the machine to itself, with
two layout jobs at a time on half of the cores each (``CHECK directed PASS 8 8``,
``CHECK directed_release PASS 4 4``, the floorplan checks of both derivatives passing).

- the 850 MHz block, release 1.5's metal change on the base (``signoff/ifu_metal.toml``);
- the 950 MHz grade with release 1.6's ECO (``signoff/ifu_950_eco.toml``);
- the derivative with 256x256 data macros of release 1.7
  (``signoff/ifu_wide_data.toml``), whose sign-off now carries the two faults of release
  1.4's lines on its own files;
- the derivative on a tall outline (specification, section 16), laid out anew by ``make
  BASE=tall`` from ``metal/files.f`` on a die of 169.074 by 253.530 um (height over
  width 1.4995, 42,865 um2, 52.03% at the floorplan), with every port on its released
  edge in the released order, and signed off on ``signoff/ifu_tall.toml``. Its frozen
  check holds the ports and their order to release 1.4's base.

All four give SIGNOFF PASS with 32 checks in both modes at SS, TT and FF with the grade
overlay, and every project check passes on each layout. The tall derivative's figures
are setup +81.3 ps at SS, hold +11.2 ps at FF, 1.13% of drop, 117.5 mW, 314.7 ps of
insertion delay, 1.97% SLVT, 10.91% idle power and 48,071 placed cells. One target
stays open in tb/pending, the 256x256 derivative's LEF (section 5). The weak points
that remain are listed in section 13.

5. Release 1.7
==============

Release 1.7 is commit e323012, built by run release-1.7 (runs/release-1.7.rst):
``make signoff``, ``make handoff`` and the sign-off command's release runs, from a clean
checkout in an empty build folder. It adds the derivative and keeps the metal change of
release 1.5 and the grade's ECO of release 1.6. ``make signoff-start`` was not run at
this release (section 13.4). The test command passed on commit
27f7622, which adds to e323012 only the tools' notes and its own early sign-off runs
side by side, in 20.0 minutes with the machine to itself, and before that change on
commit dd64257 in 26.8 minutes beside a sign-off run. The release holds three layouts
on the same outline and pins, all on the RTL of release 1.5 (``metal/files.f``), which
is free of the two faults that release 1.5 fixed:

- the 850 MHz block: release 1.5's metal-only change on the base of release 1.4
  (specification, section 13), rebuilt byte for byte by ``make metal`` and signed off
  on ``signoff/ifu_metal.toml``. Its frozen check holds every cell, spare and fill
  cell, the ports, pins, pin order, outline and clock tree, and every layer from V4 up,
  to the base's routed DEF, with no exception;
- the 950 MHz grade: release 1.6's functional ECO on release 1.3's routed grade
  (specification, section 14), built by ``make grade-eco`` from the grade, which
  ``make GRADE=950`` rebuilds byte for byte, and signed off on
  ``signoff/ifu_950_eco.toml``;
- the derivative: the 850 MHz block with its data array in four 256x256 macros, one
  for each way (specification, section 15), laid out anew by ``make BASE=wide`` from
  ``wide/files.f``, which is release 1.5's list with the data array's wrapper and the
  cache unit replaced, and signed off on ``signoff/ifu_wide_data.toml``. Its frozen
  check holds the ports, pins, pin order and outline to release 1.4's base, so it drops
  into the core's floorplan in place of the block.

All three give SIGNOFF PASS in both modes at SS, TT and FF with the grade overlay, and
all three release runs pass their bars with nothing open. Every project check passes on
each layout. One target is open and stands in tb/pending: the derivative's LEF cannot
equal release 1.5's block LEF by checksum, because its supply pins carry the block's own
grid on M1 to M7, whose rails and macro straps follow the new macros. Its size,
obstructions, signal pins and the supply shapes on M8 and M9 equal release 1.5's (``make
wide-lef-check``). The weak points that remain are listed in section 13.

.. figure:: ../runs/release-1.7.png
   :width: 260px

   The derivative's layout in run release-1.7: four 256x256 data macros in two rows
   of facing pairs across one channel, the other macros where the block has them.

5.1 Targets and results
-----------------------

The targets of the specification and the results of the three layouts are listed below,
all from run release-1.7. Sign-off figures are the command's own; the others come from
the project's scripts (``make metal-checks``, ``make grade-eco-checks`` and ``make
wide-checks``) or the bench.

.. list-table:: Targets and results, run release-1.7
   :header-rows: 1
   :widths: 24 16 17 17 18 8

   * - Target
     - Limit
     - 850 MHz block, metal change
     - 950 MHz grade, ECO
     - Derivative, 256x256 data macros
     - Met
   * - Sign-off command, modes func and shift, SS, TT, FF
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks
     - yes
   * - Frozen
     - the change: the base's cells, ports, pins, pin order, outline, clock tree and
       layers from V4 up; the ECO: the grade's ports, pins, pin order, outline, cell
       places and clock tree; the derivative: the base's ports, pins, pin order and
       outline
     - kept; no exception; 8 nets rerouted
     - kept; the removed AO32 ``_44410_`` the only exception; 5 cells added, 16 nets
       rerouted
     - kept: the base's ports, pins, pin order and outline
     - yes
   * - Core clock period
     - 1.176 ns; 1.052 ns
     - 1.176 ns
     - 1.052 ns
     - 1.176 ns
     - yes
   * - Throughput, workload (bench_instructions_per_ns)
     - at least 6.8; 7.6
     - 6.8027
     - 7.6046
     - 6.8027
     - yes
   * - Setup slack at SS, overlay applied
     - at least 0; each change aims at no more than 5 ps under its start's, +52.7 ps
       and +45.6 ps; the derivative aims at +50 ps
     - +52.7 ps
     - +45.2 ps
     - +70.4 ps, against an aim of +50 ps
     - yes
   * - Hold slack at FF, capture clock cells 3% slow
     - at least 0; each layout aims at +8 ps
     - +9.8 ps
     - +9.0 ps
     - +10.0 ps
     - yes
   * - Redirect in the miss cycle, owed I-TLB responses, and resets and flushes in
       their windows (directed tests)
     - the interface's outcome
     - 8 of 8 runs pass on RTL and routed netlist
     - 8 of 8 runs pass on RTL and routed netlist
     - 8 of 8 runs pass on RTL and routed netlist
     - yes
   * - Release 1.4's RTL against the tests of release 1.5
     - every run stops at its fault
     - 4 of 4 runs stop at their fault
     - 4 of 4 runs stop at their fault
     - the block's check, on RTL
     - yes
   * - Redirect to decode register
     - 6 cycles
     - 6 cycles (asserted by the bench)
     - 6 cycles
     - 6 cycles
     - yes
   * - Clock insertion delay, all corners
     - at most 350 ps, 25 ps kept in reserve
     - 323.3 ps at SS with derates
     - 309.3 ps at SS with derates
     - 285.8 ps at SS with derates
     - yes
   * - Clock transition, every clock net
     - at most 50 ps
     - 47.1 ps
     - 44.7 ps
     - 45.7 ps
     - yes
   * - Data transition
     - at most 100 ps
     - electrical check passed
     - electrical check passed
     - electrical check passed
     - yes
   * - Clock trunks on M6 and M7 only
     - 0 um elsewhere
     - 0 um
     - 0 um
     - 0 um
     - yes
   * - SLVT share of cells
     - at most 25%
     - 3.19%
     - 3.21%
     - 2.16%
     - yes
   * - Idle power over full load, cells only
     - at most 15%
     - 11.18%
     - 10.73%
     - 10.73%
     - yes
   * - Static IR drop
     - at most 2%
     - 1.59%
     - 1.81%
     - 1.49%
     - yes
   * - Utilisation at the floorplan
     - the released core, 202.77 um
     - 51.98%, core 202.77 um
     - 52.26%, core 202.77 um
     - 51.56%, core 202.77 um
     - yes
   * - Placed cells, no fill, decap or tap
     - about 50,000
     - 49,444, with 1,105 spares and ties
     - 50,518
     - 46,766, with 1,003 spares and ties
     - yes
   * - Spare cells
     - about 2% of the placed logic cells, at least 1.5%; each logic cell within 25 um
       of a complete cluster
     - 1,040 in 65 clusters, one used by the change; the others as the base holds them
     - none
     - 944 in 59 clusters, none used
     - yes
   * - LEF
     - each change's equal to its start's; the derivative's equal to release 1.5's
     - equal to release 1.4's
     - equal to release 1.3's grade
     - not equal to release 1.5's: the supply pins below M8 differ; size, obstructions,
       signal pins and M8 and M9 equal
     - no for the derivative (tb/pending); yes for the changes
   * - Die area (outline goal)
     - at most 43,700 um2
     - 42,886 um2
     - 42,886 um2
     - 42,886 um2
     - yes
   * - Line and branch coverage
     - at least 90%
     - 99.8% and 99.3%
     - 99.8% and 99.3%
     - 99.8% and 99.3%
     - yes
   * - Mutants caught, main and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - yes
   * - Bench at FTQ depths 12 and 24, and at 21 with the queue monitor
     - every run passes
     - 36 of 36 runs
     - 36 of 36 runs at 1.052 ns
     - 36 of 36 runs
     - yes
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - yes

5.2 Exit criteria
-----------------

The three exit criteria of the specification are met by the three layouts of release
1.7 (run release-1.7), as listed below.

==============================  ===================  ===================  ===================
Criterion                       850 MHz block        950 MHz grade        Derivative
==============================  ===================  ===================  ===================
Sign-off passes in every mode   SIGNOFF PASS,        SIGNOFF PASS,        SIGNOFF PASS,
and corner with the overlay     32 checks            32 checks            31 checks
applied
A script on the routed          0 um of trunk off    0 um of trunk off    0 um of trunk off
database shows clock trunks     M6 and M7, worst     M6 and M7, worst     M6 and M7, worst
only on M6 and M7, and every    clock transition     clock transition     clock transition
clock net within 50 ps          47.1 ps              44.7 ps              45.7 ps
The idle-power ratio holds      11.18% of full       10.73% of full       10.73% of full
                                load, limit 15%      load, limit 15%      load, limit 15%
==============================  ===================  ===================  ===================

6. Release 1.6
==============

Release 1.6 was built from commit 1d0ee77 by run release-1.6 (runs/release-1.6.rst). It
holds the metal change of release 1.5 and the grade's functional ECO (specification,
section 14) on release 1.3's routed grade, both of which release 1.7 keeps. The ECO was
built by ``make grade-eco`` from the grade, which ``make GRADE=950`` rebuilt byte for
byte, and signed off on ``signoff/ifu_950_eco.toml``. ``make signoff`` passed in 65.2
minutes, and the test command passed on the same commit in 31.6 minutes beside it and
in 20.4 minutes alone. ``make signoff-start`` was not run.

7. Release 1.5
==============

Release 1.5 was built from commit 143361a by run release-1.5 (runs/release-1.5.rst). It
holds the metal-only change on the base of release 1.4 (specification, section 13),
which fixes two faults of release 1.4's RTL, and release 1.3's grade, which ``make
grade-signoff`` still signs off. The change used one spare and rerouted eight nets on
M2 to M4, and its LEF equals the base's. ``make signoff-start``, cut off in the release
run when the machine stopped, was run again on commit 7f0b892, which differs from
143361a only in records and documents, and gave SIGNOFF PASS with every own check
passing (release-1.5, section 3).

8. Release 1.4
==============

Release 1.4 was built from commit 8017949 by run release-1.4 (runs/release-1.4.rst),
which built commit 1952e78 and then signed off and handed off 8017949, whose only change
is that ``make signoff`` holds its sign-off runs to two slots. It adds the base with
spare cells, laid out anew from the same RTL, which ``make signoff`` rebuilds byte for
byte as the metal change's start and the derivative's frozen reference (``make
spare-signoff`` signs it off), beside release 1.2's layout and release 1.3's grade.

9. Release 1.3
==============

Release 1.3 was built from commit 7cdac8b by run release-1.3 (runs/release-1.3.rst),
with release 1.2's layout as its 850 MHz block and the 950 MHz grade on the same outline
and pins. ``make signoff`` rebuilds the grade byte for byte as the ECO's start.

10. Release 1.2
===============

Release 1.2 was built from commit 3157d26 by run release-1.2 (runs/release-1.2.rst), an
ECO on release 1.1's layout, which ``make eco-signoff`` still rebuilds and signs off.

11. Release 1.1
===============

Release 1.1 was built from commit 22ae837 by run release-1.1 (runs/release-1.1.rst), on
the layout of signoff-9 with the fetch target queue at 21 entries. It is the frozen
reference of release 1.2, the base and the grade: every ``make signoff`` rebuilds its
routed DEF byte for byte.

12. Release 1.0
===============

Release 1.0 was built from commit a2d2a5f by run release-1.0 (runs/release-1.0.rst),
with the queue at 16 entries. A rebuild of a2d2a5f gave its routed DEF byte for byte,
and a sign-off of that commit now fails its lock check, because the locked outline goal
has since moved from 42,200 to 43,700 um2.

13. Weak points
===============

The weak points that are known are listed below. Each is written down in the record or
document named.

13.1 Derivative
---------------

The derivative's weak points are listed below.

- The derivative's LEF differs from release 1.5's block LEF in the supply pins' shapes
  on M1 to M7 and their vias, which draw its own grid (tb/pending). A core that holds
  the abstract by checksum must take it as new, and the core's grid analysis must run
  again (doc/integration.rst, section 17.4).
- The derivative's tree is its own (285.8 ps of insertion at SS against 323.3 ps in the
  block), and every arc of its Liberty views moves, by up to 186 ps at SS, so a core
  closed on the block's views must time every path to the block again
  (doc/integration.rst, section 17.3).
- The derivative's floorplan has settings of its own: the channel's middle held to 20%
  in global placement, without which the return stack took it (runs/wide-1.rst), and
  8.64 um between the data rows, without which the first layout failed the slew limit
  on one net (runs/wide-2.rst). A lower placement density did not mend the second.
- The derivative's channel is the most crowded place on its global routes: 724 nets
  cross the gap between the rows inside it, on 63% of its vertical tracks
  (runs/wide-1.rst). At placement its refill input class was 70.8 ps below the base's,
  more than 5% of the period, and no floorplan change was made for it, since the cause
  lies in the netlist (design review R87). Routed, the class keeps +73.6 ps.
- Up to release 1.7 the derivative's sign-off had no fault entries, since the fault
  patches of release 1.5's directed tests apply to ``metal/icache.sv``, which the
  derivative replaces. Release 1.8 gives it the two faults of release 1.4's lines on
  its own files, one through a patch of ``wide/icache.sv`` (specification, section
  15.8). The refill fault's patch is shared with the block's sign-off, so a change of
  ``metal/next_select.sv`` moves both.

13.2 Faults and directed tests
------------------------------

The weak points of the faults that release 1.5 fixed, and of the tests that cover them,
are listed below.

- Release 1.2's layout, superseded as the 850 MHz block and still signed off by ``make
  eco-signoff``, carries both faults of release 1.4's RTL. A redirect taken in the cycle
  in which a way-find misses leaves the cancelled refill's restart owed; if that refill
  returns a beat error, the next block that waits for a refill is delivered with
  ``dec_access_fault`` and no valid slot, and fetch stops until the next redirect
  (``tests/redirect_miss``). With a walk outstanding and 17 or more redirects on
  consecutive edges, each cancelling the way-find whose request was just taken, the
  count of owed I-TLB responses wraps, and a block is fetched with another page's
  words (``tests/itlb_owed``). Release 1.3's grade, which ``make grade-signoff`` still
  signs off, carries both too.
- A flush taken in the cycle of a way-find miss or the cycle after it is not recorded,
  so that line can stay valid after the sweep and a later block hit on it instead of
  missing. No stale instruction results; the specification (section 2.9) and the
  interface (section 4.3) state the case, and ``tests/flush_miss`` accepts both outcomes
  there (design review R61).
- ``tests/fault_reset`` puts resets and flushes inside both faults' windows, but no
  directed test places a resteer or way restart against a miss with them, a fabric
  reset inside an AHB transfer, or a reset inside the initialisation sweep, and
  ``tests/flush_miss`` keeps the I-TLB ready and decode unstalled (tb/README.rst,
  section 11). Some checks of the tests of release 1.5 follow its own behaviour rather
  than the interface: the I-TLB test needs at least 14 responses outstanding, and the
  resteer case needs round-robin replacement to put its second line in the first's way
  (tests/redirect_miss/README.rst and tests/itlb_owed/README.rst, section 5).
- The sign-off runs the directed tests as extra benches for coverage and mutants, which
  do not count at a release, and its faults check runs them through ``make
  directed-check``. On the routed netlists they run only in the changes' own checks.

13.3 Grade's ECO
----------------

The weak points of the functional ECO on the grade are listed below.

- The grade's patch is written by hand in the grade's cell and net names, so it holds
  only for the grade that the start check identifies by its DEF's checksum. The
  computed patch of release 1.2 could not serve the grade's cone of 2,862 gates and 686
  inputs (design review R67). The full checksum was taken from the rebuild of the grade
  for release 1.6 (runs/grade-eco-1.rst), whose first eight digits equal release-1.3's
  record.
- On the routed grade no site near ``refill_owed``'s flop is free, so the ECO's OAI21
  takes the removed AO32's site, and the legalizer put the new AND2 14.6 um from its
  place. A later change near that flop has no room left. Nothing keeps the ECO's cells
  out of the hold-buffer room before the macros' pins (design review R74).
- The ECO's repair works on placement estimates of every wire, which put the patched
  grade at +22.5 ps, against +40.2 ps once routed and extracted. In the first trial it
  buffered a path that the estimates put at -41.6 ps, and which kept +7.6 ps with the
  buffer once routed (runs/grade-eco-1.rst).
- The ECO leaves ``refill_start``'s D with +62.2 ps of setup at SS in the flow's timing
  (+78.0 ps in the grade), and its Liberty views' setup arcs of the I-TLB response
  inputs rose by up to 3.9 ps, so a core closed on the grade's views must time those
  paths again (doc/integration.rst, section 16.3).
- The ECO changes base layers, so every mask of the grade that differs must be made
  again, and no wafer of the grade can be held for it (doc/integration.rst, section
  16.2).

13.4 Metal change and base with spares
--------------------------------------

The weak points of the metal-only change and of the base that it starts from are listed
below.

- ``make signoff-start`` was not run at release 1.7. It last passed on commit 7f0b892
  (runs/release-1.5.rst, section 3).
- The metal patch is written by hand in the base's cell and net names, so it holds only
  for the base that the start check identifies by its DEF's checksum. The AO221 that fed
  ``refill_owed`` and two cells before it are left without a load and still switch
  (specification, section 13.3).
- The change's wires are routed in a scratch session that holds every other net as
  special wiring, and spliced into the patched DEF; its database is read back from that
  DEF with placement status and dont_touch restored from the patch (runs/metal-1.rst).
- The setup arcs of the I-TLB response inputs in the change's Liberty views rose by up
  to 34.5 ps at SS, and the hold arc of ``itlb_resp_valid`` by up to 3.6 ps, against
  the base's views, so a core closed on the base's views must time those paths again
  (doc/integration.rst, section 15.3).
- The insertion delay of the base, and of the change, which keeps its tree, is 323.3
  ps at SS with the derates, 1.7 ps under the 325 ps that the reserve allows, and the
  worst clock transition 47.1 ps, 2.9 ps under the limit (runs/spare-2.rst).
- The base's hold strips are held to 40% in global placement, because its netlist
  crowds the first tag macro's pins, and setup repair may take SLVT to meet the +50 ps
  aim (runs/spare-2.rst).
- The spare flops have their clock pins tied, so a change that uses one must reach a
  leaf of the tree in metal and adds a sink that the tree was not balanced for. Spare
  flops have no reset and stand in no scan chain (specification, section 13.4).
- The spare clusters cover every row outside the macros' halos, so about two thirds of
  them stand where global placement put little logic, the empty north-west among it.
- The base's trunk ECO needed held buffers in a second round on one placement, and
  another placement may stray on other nets (runs/spare-2.rst).

13.5 950 MHz grade
------------------

The weak points of the 950 MHz grade are listed below.

- The 950 MHz grade's IR drop is 1.81%, 0.19 points under the limit, and rests on
  estimated macro power (runs/grade-2.rst).
- The loop's margin at 950 MHz stands on the macros' typical-only views, which the
  sign-off reads too. The loop keeps 189 ps at SS, more than the 70 ps by which a macro
  that slowed like the kit's cells would be later, but no check can show the macro's own
  slow-corner delay (design review R34).
- No MTBF of the synchronisers is stated at either clock, since the kit gives no
  resolution time constant. The grade leaves them 124 ps less time (design review R41).
- The grade's tree takes its own settings (upper levels at 41 ps, the predictor macros
  on copies of their leaf's parent). With the block's settings it reached 329.4 ps on
  the grade's placement, 19 ps later than on the block's, so the insertion delay moves
  with the placement (runs/grade-2.rst).
- The grade's setup repair may take SLVT on any failing path. The flow bounds its
  count only through the own check (3.21% against 25%).

13.6 Flow, margins and earlier layouts
--------------------------------------

The weak points of the flow, of the margins that every layout shares, and of the
earlier layouts that the build still makes are listed below.

- ``make ci`` places only the derivative. The base and the grade meet their early
  sign-off there on the synthesized netlist, where no taps are judged, and their
  placements are checked by ``make signoff`` alone. With two jobs of 7 threads on 15
  cores the test command took 20.6 minutes on commit a5424c5, with other work on the
  machine (a load of 2.2 before it started).
- ``make signoff`` runs at most two sign-off runs at a time, since three at once run the
  machine out of memory, so the third waits for the first to end (section 2).
- Hold at FF has 9.8 ps of margin in the base and in the change, 7.9 ps in release
  1.2's layout (signoff-10), and 9.0 ps in the grade (signoff-12) and in its ECO
  (signoff-17).
- In release 1.2's layout the clock slew has 4.5 ps to its limit, and the insertion
  delay 10 ps to the 325 ps that the reserve allows. The tree's insertion delay changed
  by up to 18 ps between tree settings that differ by 1 ps of slew (runs/cts-3.rst),
  and the sign-off's skew rose from 22.9 to 34.7 ps at depth 21 without a register pair
  to trace it to (runs/signoff-9.rst).
- The placed count moves by up to 2,000 cells between neighbouring FTQ depths, and with
  any change of the flow's repair, so depth 21 is nearest 50,000 for this flow only
  (runs/size-1.rst). Only the default depth is laid out and signed off, and a layout at
  depth 24 left 69 router violations on M6.
- Release 1.2's layout, which ``make eco-signoff`` still signs off, has 31.1 ps of
  setup margin at SS, half of release 1.1's, because the ECO's compare and held release
  load the branch unit's valid inputs and the FTQ head (runs/signoff-10.rst). The base
  and its change take its place.
- The ECO's patch comes from simulation of both netlists, which twice passed a patch
  that the equivalence proof rejected. The stage's proof and the sign-off's equivalence
  check stand behind the layout, and a stage that cannot prove its patch stops
  (runs/eco-1.rst).
- The frozen check's exceptions name the 43 removed cells and the new flop one by one,
  so another patch needs ``make eco-except`` and a new commit of signoff/ifu_eco.toml.
- Release 1.0's commit a2d2a5f now fails its lock check, because the locked outline
  goal has since moved from 42,200 to 43,700 um2 (section 12).
- The ECO's clock slew repair only upsizes a slow clock net's driver, and reports a net
  whose driver is already the largest clock buffer.
- The trunk ECO acts only where the router strays. Another run may need it on other
  nets.
- The Liberty views cannot hold the block's clock reconvergence credit, so a core that
  times its outputs with the SDC's derates reads up to 27 ps less slack there than the
  block's own sign-off (doc/integration.rst).
- The macro figures rest on typical-only Liberty views and are estimates.

13.7 Interface, bench and checks
--------------------------------

The weak points of the interface's rules, the bench and the project's checks are listed
below.

- An update taken at an earlier edge than a redirect that names its entry is still not
  guarded. The interface forbids it and states the outcome (design review R30).
- The same_edge part of the bench counts a fixed number of core resets by construction,
  reads the branch agent's own state to place them, and never sends a younger redirect
  before a full-queue pair. Its limits are listed in tb/README.rst, section 9.5.
- One mutant survives the sign-off's mutant check. It is equivalent, since it changes a
  range test that ``head`` never fails (tb/README.rst, section 8).
- The queue monitor reads internal names of the design and the bench, and a restore
  into a full queue was seen only at depth 12 (tb/README.rst, section 7).
- The unit test of the flush request at a fabric reset (design review R24) skews the
  crossings by exactly one cycle and reads internal signals by name
  (tests/ahb_reset/README.rst).
- The four-state reset check on RTL did not fail on a copy with the counter rows left
  unswept (doc/design_review.rst, R4).
- Some bench thresholds for performance-only mutants are judgement calls (tb/README.rst).

13.8 Tall derivative
--------------------

The tall derivative's weak points are listed below.

- Every pin of the tall derivative stands at a new place, and every arc of its Liberty
  views moves, by up to 168 ps at SS, so the core variant must route to the new pins
  and time every path to the block (doc/integration.rst, section 18).
- Its drop was analysed with feed points on the bump lattice centred on its core. The
  core variant's bumps may sit elsewhere against the block, and at the block's M7
  pitch the first layout dropped 2.39% at the loop channel, so the core must run its
  grid analysis with its own bumps (runs/tall-2.rst).
- Its floorplan and closure rest on settings of its own: M7 straps at half the
  block's pitch, repair to 55 ps of setup and 13 ps of hold, and the decode pins moved
  76.7 um north along the west edge, a shift written as a figure in the settings.
  Without the last, the Liberty view of ``dec_ready`` was 3 to 5 ps optimistic under the
  derates (design review, R100).
- Its placement moves with the grid: with the same netlist, halving the M7 pitch took
  the sign-off's setup from +56.2 to +37.6 ps (runs/tall-2.rst).
- At the placement trial the BTB and counter addresses were 77 ps below the base's
  on global routes, since the predictor row stands about 150 um from the loop centre
  (design review, R97), and the FTQ crowds the rows between the predictor row and the
  array, where the global routes exceed the tracks in a few gcells (runs/tall-1.rst).

13.9 Release 1.9
----------------

The weak points of release 1.9's mend and of its four layouts are listed below.

- The I-TLB patterns of ``tests/itlb_rhythm`` are periodic: one refused cycle in seven
  at each phase, one ready cycle in three, and fixed walks of 2 to 6 cycles. A pattern
  drawn at random, or one that refuses in longer runs, is not tried. Decode never
  stalls there, and the count that each slice of 200 cycles must reach is a floor for
  progress, not a throughput figure (tests/itlb_rhythm/README.rst, section 8).
- The refill part of ``tests/found_mark`` reaches the waiting block's way as the
  victim in four of its 20 rounds, and the upset part, which flips a tag bit while a
  hit waits, runs on RTL only, since it relies on the macro model's array
  (tests/found_mark/README.rst, section 8).
- The counter read tests give the ``core_running`` crossing one skew, one more
  ``hclk`` cycle and 1.0 ns, and the routed netlists run on the cells' models without
  the routed delays, so no routed delay of the two crossings is simulated
  (tests/counter_reset_top/README.rst, section 6). That the request never reaches the
  core side before ``fabric_running`` after a fabric reset rests on argument alone
  (design review, R108).
- F3 still makes the I-TLB request of a marked block and drops its answer, because the
  locked bench's redirect check expects the request at E5 (specification, section
  17.4). Every marked block therefore still takes an I-TLB slot.
- The main bench keeps every program inside one 2 MiB-aligned run of pages, so only
  ``tests/far_target`` has taken exits that use the increment and decrement forming
  ``VA[38:22]`` of a direct target at F3. It checks pc + imm targets alone, with decode always ready and
  the I-TLB answering in one cycle, and never tries ``VA[38:22]`` at 0 or all ones
  (tests/far_target/README.rst, section 8).
- The metal-only change clocks six spare flops from leaves of the free clock. They
  have no reset and stand in no scan chain, so a fault on the marks or on
  ``counter_dropped`` is not reached by scan, and the tree was not balanced for them
  (runs/metal-fix-1.rst).
- The grade's ECO keeps its new cells off held wires by a rule of thumb for pin
  access, and its comparison of the start with the synthesis needs the random words of
  seed 2, since those of seed 1 miss two registers. The arcs of ``bru_redirect_pc``,
  whose flops sit on the changed leaves, moved by up to 7.5 ps at SS against release
  1.6's views (runs/grade-fix-1.rst).
- The tall derivative needs two settings of its own beyond release 1.8's: leaf
  clusters of up to 60 um, without which the tree took an eleventh level and 338.6 ps
  of insertion, and SLVT on the derated cone from ``dec_ready``, without which its
  Liberty view was 2.65 ps optimistic (runs/tall-3.rst).
