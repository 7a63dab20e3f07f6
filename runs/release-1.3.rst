.. ===========================================================================
.. release-1.3.rst
.. Record of the release run of release 1.3
.. ===========================================================================

===========================
release-1.3: release run
===========================

1. Run
======

Release-1.3 built commit 7cdac8b from a clean checkout in an empty build
folder at 8 threads, with four commands on the layouts that the first built:

1. ``make signoff``: the rebuild of release 1.1's layout from ``rtl/`` and
   the check of its routed DEF against release 1.1's sha256, the ECO of
   release 1.2 with its equivalence proof, finish and views, the sign-off of
   ``signoff/ifu_eco.toml`` and the own checks on the ECO's layout, then the
   check of the grade's pin file against the rebuilt DEF, the 950 MHz grade
   from ``eco/files.f`` to finish and views (``make GRADE=950``), the
   sign-off of ``signoff/ifu_950.toml`` and the own checks on the grade's
   layout;
2. ``make handoff``: the hand-off folders of both layouts with their
   manifests;
3. ``signoff run signoff/ifu_950.toml --release``, with its own output
   folder;
4. ``signoff run signoff/ifu_eco.toml --release``, with its own output
   folder, beside the third.

Commit 7cdac8b has the flow and settings of signoff-12 (commit 9d1d482),
with that run's rows of runs/signoff.csv. The routed DEF of the grade equals
that of signoff-12, and the ECO's equals that of release-1.2, byte for byte.

.. figure:: release-1.3.png
   :width: 400

   Routed layout of the 950 MHz grade in release-1.3, with the units in
   colour.

2. Results
==========

The make rebuilt release 1.1's layout and found its routed DEF equal to
release 1.1's, and the ECO stage proved its patched netlist equal to the
changed RTL (the equivalence tool's verdict was equivalent, with exit
status 0; its own line stands in the tool notes' log excerpts)::

    eco-start-check: build/ifu/6_final.def is release 1.1's routed DEF

The two sign-off runs of ``make signoff`` ended with::

    PASS  frozen       7 of 7 items passed, 397 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults

    released_pins: PASS, flow/released_pins.txt equals the pins of build/ifu/6_final.def
    PASS  slack        42 of 42 items passed, 337 s
    PASS  frozen       4 of 4 items passed, 398 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 1425 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults

The own checks on the grade's layout, with the sign-off's SS parasitics,
gave::

    CHECK clock_tree PASS transition=44.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 309.3ps insertion<=325.0ps
    CHECK slvt_share PASS 3.21% 25.0%
    CHECK utilization PASS 52.26%,core=202.770um core=202.77um
    CHECK idle_power PASS 10.72% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 1.36ps difference<=2.0ps
    CHECK bench_depths PASS - -
    CHECK cell_breakdown PASS 0 unclassified=0

and those on the ECO's layout gave the figures of release-1.2, with the
insertion check now held to 325 ps (314.9 ps). The grade's hand-off
compares every file of its build with release 1.2's::

    changed  layout/ifu.odb, layout/ifu.gds, layout/ifu.def, layout/ifu.spef, netlist/ifu.v
    equal    views/ifu.lef
    changed  views/ifu_SS.lib, views/ifu_TT.lib, views/ifu_FF.lib
    changed  views/ifu_func.sdc, views/ifu_shift.sdc
    changed  scan/scan_chains.txt
    equal    power/ifu.sources.toml, power/ifu.VDD.vsrc, power/ifu.VSS.vsrc
    must be equal: views/ifu.lef, equal

The shift SDC differs only in the reference register that the grade's tree
gives the mean clock arrival. The ECO's hand-off equals that of release-1.2
against release 1.1.

Both release runs ended with SIGNOFF PASS and nothing open::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_950: 31 passed; not applicable: antenna, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ifu_eco: 31 passed; not applicable: antenna, levels, faults

Each report marks its run as a release (``"release": true``), with no check
left out. ``make signoff`` took 86 minutes, the two hand-offs 22 seconds,
and the release runs, side by side, 33 and 36 minutes. The test command
(``make ci``) passed on the same commit in a clean checkout with an empty
environment in 18.5 minutes, while this run was using the machine.

3. Against release 1.2
======================

The main figures of the grade are listed below beside those of release 1.2,
both from this run. Slacks are the sign-off's at SS for setup and at FF for
hold, and insertion delays carry the constraints' derates.

====================================  ===========  ===========
Figure                                1.2, 850     1.3, 950
                                      MHz          MHz grade
====================================  ===========  ===========
Period of ``clk`` (ns)                1.176        1.052
Setup slack, func, SS (ps)            31.1         45.6
Hold slack, func, FF (ps)             7.9          9.0
Redirect and update inputs (ps)       31.1         45.6
I-TLB response input (ps)             65.5         51.6
Refill input (ps)                     66.9         53.1
Decode ready input (ps)               115.2        94.1
FTQ from the F3 check (ps)            84.1         51.1
Direction counters from the FTQ       42.2         188.3
head (ps)
Data macros' inputs, loop (ps)        147.6        188.7
NLP macros' inputs, loop (ps)         189.8        189.5
I-TLB address output (ps)             139.0        128.6
Decode outputs (ps)                   149.1        277.9
AHB inputs (ps)                       735.1        732.2
SLVT share (%)                        1.19         3.21
Placed cells                          49,779       50,514
Power, workload (mW)                  118.1        131.9
Idle over full-load power (%)         10.57        10.72
IR drop (%)                           1.64         1.81
Insertion delay, SS / TT / FF (ps)    314.9 /      309.3 /
                                      229.8 /      223.8 /
                                      196.5        190.1
Clock skew, sign-off (ps)             34.7         30.4
Port registers from their mean (ps)   25.4         23.2
Worst clock transition (ps)           45.5         44.7
Router and DRC violations             0 and 0      0 and 0
====================================  ===========  ===========

The grade's setup margin is larger than release 1.2's, because its layout
was repaired for 1.052 ns with SLVT from the start, while the ECO of release
1.2 had to leave every start cell in place.

4. Closed and open
==================

Both configurations pass every check of the sign-off command or have
nothing to judge, both release runs pass their bars, signoff/pending is
empty and every own check passes on both layouts. The grade's frozen check
passes with no exception. Release 1.1's own sign-off (``make
signoff-start``) was not run at this commit. What stays open is listed in
the weak points of *Hairstreak IFU: release history*, section 13, among
them the grade's IR drop of 1.81%
against 2%, the loop's reliance on the macros' typical-only views, and the
missing MTBF figure of the synchronisers.
