.. ===========================================================================
.. wide-3.rst
.. Record of the 256x256 derivative on release 1.9's RTL
.. ===========================================================================

==============================================================
wide-3: the 256x256 derivative laid out from release 1.9's RTL
==============================================================

1. Runs
=======

The derivative was laid out anew by ``make BASE=wide views`` from ``fix/wide/files.f``
with the settings of release 1.7, and signed off. The runs are listed below.

=========  ===================================================  ==========================
Layout     RTL and settings                                     Sign-off run
=========  ===================================================  ==========================
wide-3a    ``fix/`` of commit af59b81, release 1.7's settings   none
wide-3b    ``fix/`` of commit bfccf29, release 1.7's settings   wide-b, signoff-22, wide-c
=========  ===================================================  ==========================

Wide-3a was laid out before the mark's delivery required a good tag read, which design
review finding R102 asked for, so it was superseded and not signed off. Run wide-b was a first full sign-off of wide-3b, and run signoff-22
the same layout with ``--record``, after the mark's safety cases joined the extra
benches. Wide-3b was then built again in an empty build folder, with the same flow
figures (+76.2 ps setup at SS, +9.6 ps hold at FF), and run wide-c signed it off
without ``--record``, so that its record check compared the figures with signoff-22's
rows::

   SIGNOFF PASS ifu_wide_data: 32 passed; not applicable: antenna, levels

2. Results
==========

The flow's figures once routed and the sign-off's are listed below beside release 1.7's
layout (signoff-18). Slacks are in ps, setup at SS and hold at FF.

========================  ==============  ==============
Figure                    wide-2c,        wide-3b,
                          signoff-18      signoff-22
========================  ==============  ==============
Setup, flow               +67.1           +76.2
Hold, flow                +9.7            +9.6
Setup, sign-off           +70.4           +80.7
Hold, sign-off            +10.0           +9.7
Static IR drop            1.49%           1.49%
Power, workload (mW)      108.1           108.1
Synthesized cells         32,649          32,162
Router violations         0               0
Sign-off verdict          PASS            PASS, 31 checks
========================  ==============  ==============

The sign-off's last lines were::

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifu_wide_data: 31 passed; not applicable: antenna, levels, record

Run wide-b had failed only the record, whose rows were release 1.7's
(``fail excepted_endpoints: 512, recorded as 464``). The dropped-read mark adds the 48
excepted endpoints of its crossing into ``hclk``.

3. Abstract
===========

The outline, pins, macros and grid are release 1.7's, and the LEF equals release 1.7's
by sha256 (1ecf5e50), as ``make released-lef-check`` holds. Release 1.7's layout was
built again at commit d654458 with ``make BASE=wide views`` for that comparison, and
its routed DEF equalled run release-1.7's (3f173261). Every timing arc of the Liberty
views moves, since the cells are placed anew: at SS, on the first point of each table,
the output arcs by -99 to +115 ps and the setup arcs of the inputs by -94 to +126 ps.

4. Own checks
=============

Every own check passed on wide-3b with signoff-22's parasitics (``make wide-checks``
and ``make wide-floorplan-check``), and again on the rebuild with wide-c's, with the
same figures and the floorplan check's 12 of 12 items::

   CHECK clock_latency PASS 295.6ps insertion<=325.0ps
   CHECK clock_tree PASS transition=47.0ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK idle_power PASS 11.66% 15.0%
   CHECK liberty PASS 0.50ps difference<=2.0ps
   CHECK slvt_share PASS 4.72% 25.0%
   CHECK utilization PASS 51.42%,core=202.770um core=202.77um
   CHECK directed_netlist PASS 16 16
   CHECK counter_reset_top PASS 0 0
   CHECK released_lefs PASS 0 0
   12 passed, 0 failed

The scan shift, four-state, AHB reset, bench depth, cell, spare and abstract checks
passed as well.

.. figure:: wide-3.png
   :width: 300

   Routed layout of wide-3b with the units in colour, from ``make BASE=wide views``
   on commit bfccf29.
