.. ===========================================================================
.. grade-eco-1.rst
.. Record of the functional ECO on the grade
.. ===========================================================================

====================================================
grade-eco-1: the functional ECO on the 950 MHz grade
====================================================

1. Start and scope
==================

The ECO starts from the grade's routed database, rebuilt by ``make GRADE=950`` from a
clean build folder in 12 minutes and identified by the sha256 of its routed DEF
(cabffebe5a84...). Release-1.3's record kept only the first eight digits of that sum,
and the rebuilt DEF matches them, so the full sum in ``grade_eco.mk`` was taken from this
rebuild. The stage synthesizes ``metal/files.f`` with the grade's constraints and
compares it with the grade by shared random words::

   endpoints: 10585 in both, 0 only in the change
   endpoints whose function changes: 2
       u_icache.owed_ok$_DFF_P_/D                         cone gates: base 42, changed synthesis 20
       u_next_select.refill_owed$_DFFE_PP_/D              cone gates: base 2862, changed synthesis 2337
   registers that must change: u_icache.owed_ok$_DFF_P_ u_next_select.refill_owed$_DFFE_PP_
   METAL CONES PASS

2. Patch
========

The computed patch of release 1.2 (``scripts/eco_patch.py``) was tried first. On a
support of 686 variables its corner patterns would have taken about 310 GB, so its
pattern budget took them to one flipped variable and the deep check to two. It then
ran, and each attempt failed the deep check on wrongly matched start nets (attempts 3
to 6 found 2, 21, 70 and 69), so it wrote no patch. The patch is therefore written by
hand in ``flow/grade_patch.tcl`` (specification, section 14.3) and checked by
``scripts/hand_patch.py``::

   cells added: 5, flops added: 0, cells removed: 1, start pins rewired: 2
       added   eco_owed_true INVx1_ASAP7_75t_R
       added   eco_owed_keep NAND2x1_ASAP7_75t_R
       added   eco_miss_ready AND3x1_ASAP7_75t_R
       added   eco_miss AND2x4_ASAP7_75t_SL
       added   eco_owed_from_miss OAI21x1_ASAP7_75t_SL
       removed _44410_ AO32x1_ASAP7_75t_R
       rewired _61721_/B from _18278_ to eco_net_owed_from_miss
       rewired _42232_/B from _16082_ to _16081_
       site    eco_owed_from_miss in the place of _44410_
   check with the words of seed 1: 10585 endpoints, 0 differ
   check with the words of seed 2: 10585 endpoints, 0 differ
   ECO PATCH PASS

The check was seen failing on a patch that moves input C of the AND4 instead of B (the
``owed_ok`` endpoint differs under both seeds) and on one that keeps the AO32 (``start
cell _44410_ is left without a load and is not removed``). The scope check was seen
failing with ``refill_owed`` left out of the registers that must change, the start check
on a copy of the grade's DEF with one byte changed, and the splice with only M1 to M3
allowed.

Every trial's patched netlist was proved equal to the changed synthesis before routing,
with exit status 0. The held route reported no router violation in every trial, and
held 52,539 nets as special wiring in the last.

3. Trials
=========

Five layouts were made. The first run of trial a stopped in the patch session, because
a new net had a new cell's name, and the second at the splice, whose first range of
layers left out M1, where the pins' vias land. Slacks are the flow's own at SS (setup) and FF (hold), in ps,
from its extraction of the routed layout; the grade gave +40.2 and +8.9, with
``refill_owed`` at +65.7.

=====  ========================================  =====  =====  ===========  ===========================
Trial  Patch                                     Setup  Hold   refill_owed  Outcome
=====  ========================================  =====  =====  ===========  ===========================
a      OAI21 on ``miss_start`` (the AND4's       +7.6   +8.9   +7.6         the path pays the RVT AND4
       output) and the AO32's site left to the                              and 31 um with a repair
       legalizer                                                            buffer
b      AOI22 on the tag match, with the reset    +23.5  +8.9   +23.5        the reset term now passes an
       term inside a new AND4                                               AND4 and a buffer
c      AND2 of the tag match and an AND3,        +20.8  +8.9   +20.8        repair took LVT, the AND2
       OAI21, all RVT                                                       pays 50 ps on the long wire
d      as c, AND2 of drive 4 and OAI21 in        +33.8  +8.9   +33.8        the OAI21 went 25 um away,
       SLVT, ECO setup margin 45 ps                                         repair rebuilt its logic
e      as d, the OAI21 held in the AO32's site   +40.2  +8.9   +42.6        signoff-17
=====  ========================================  =====  =====  ===========  ===========================

4. Causes and fixes
===================

Trial a took ``miss_start`` where the AND4 ``_61668_`` delivers it, 31 um north of
``refill_owed``'s flop. The AND4 is an RVT gate of drive 1, and the new load and wire
added to its delay::

     2    2.1   65.9 1148.8 ^ _61668_/Y (AND4x1_ASAP7_75t_R)
     1    1.3   12.4 1161.2 v eco_owed_from_miss/Y (OAI21x1_ASAP7_75t_SL)
     1    7.6   24.2 1185.3 v load_slew178691/Y (BUFx6f_ASAP7_75t_SL)
     1    0.8   25.0 1210.3 ^ _61721_/Y (AOI21x1_ASAP7_75t_R)
                        7.6   slack (MET)

The later trials take ``_13368_``, the tag match and the AND4's latest input, into a
new gate, which leaves the AND4 to ``refill_start`` alone. In trial b the reset term
``_13953_ & _13954_`` went through the new AND4 and a buffer, and became the latest
path (+23.5 ps). Trials c and d drive the long wire from an AND2 of the tag match and
an AND3 of the three early inputs. In trial d the legalizer found no free site within
12 rows of the flop and put the OAI21 25 um away (``DPL-9537``), and repair rebuilt its
logic there. A site of the routed grade must also be free of other nets' pins and
wires, and the rows around the flop are full. In trial e the OAI21 takes the site of
the AO32 that it replaces, 3 um from the AOI21, and the path to ``refill_owed`` is::

     4   10.2   35.8 1104.6 v remap176627/Y (AND3x2_ASAP7_75t_SL)
     1    7.0   35.7 1140.3 v eco_miss/Y (AND2x4_ASAP7_75t_SL)
     1    1.6   22.8 1163.1 ^ eco_owed_from_miss/Y (OAI21x1_ASAP7_75t_SL)
     1    0.8   18.5 1181.7 v _61721_/Y (AOI21x1_ASAP7_75t_R)
                       42.6   slack (MET)

``refill_start``'s D keeps +62.2 ps (+78.0 in the grade), since its AND4's input net
now carries the AND2 as well. The flow's worst path is the grade's own, in the BTB's
round-robin state. The AND2 stands 14.6 um from its centroid, by the legalizer.

.. figure:: grade-eco-1.png
   :width: 300

   The cells that the ECO of trial e added, in yellow, in the part of the die that
   holds them: the AND2 and AND3 at the top, by the tag match's gates, and the OAI21,
   the NAND2 and the inverter at the bottom, by ``refill_owed``'s flop (flow/picture.tcl
   with PICTURE_START_DEF).

5. Wires
========

Sixteen nets changed: the five new ones, the ten nets that gained or lost a pin, and
the AO32's output, which went. They were routed on M2 to M7 with every other wire held,
and the splice allowed M1 to M7. ``_13368_`` left M6 and M7 for M5, and ``net155755``
left M6. No clock net changed.

The changed registers' own slacks in the flow's timing are listed below for the grade
and for trial e.

==========================  ============  ============  ============  ============
Endpoint                    Grade setup   ECO setup     Grade hold    ECO hold
                            at SS         at SS         at FF         at FF
==========================  ============  ============  ============  ============
``refill_owed`` D           +65.7 ps      +42.6 ps      +49.4 ps      +45.2 ps
``refill_start`` D          +78.0 ps      +62.2 ps      +37.0 ps      +37.9 ps
``owed_ok`` D               +70.7 ps      +65.9 ps      +62.2 ps      +65.8 ps
``owed[0]`` D               +155.3 ps     +164.5 ps     +44.2 ps      +41.7 ps
==========================  ============  ============  ============  ============

6. Sign-off and own checks
==========================

A first sign-off of trial e (``make grade-eco-signoff``) passed every check but the
record, since ``runs/signoff.csv`` had no row for the new configuration. Signoff-17
judged the same layout with ``--record`` in 24 minutes, on commit dd8c019, and ended
with::

   PASS  slack        42 of 42 items passed, 324 s
   PASS  frozen       7 of 7 items passed, 427 s
   PASS  faults       2 of 2 items passed, 7 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifu_950_eco: 31 passed; not applicable: antenna, levels, record

The frozen check names the removed AO32 as its only exception, and counts 5 cells
added, 1 removed, none resized or moved and 16 nets rerouted. The own checks on the
ECO's layout, with the first sign-off's SS parasitics, gave::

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

7. Against release 1.3's grade
==============================

The main figures of the ECO are listed below beside those of the grade. Slacks are the
sign-off's, the grade's from signoff-12 and the ECO's from signoff-17.

====================================  ==============  ==============
Figure                                Grade           ECO
====================================  ==============  ==============
Setup slack at SS                     +45.6 ps        +45.2 ps
Hold slack at FF                      +9.0 ps         +9.0 ps
Placed cells, no fill, decap or tap   50,514          50,518
Cell area                             7,251.3 um2     7,251.6 um2
Wire length                           488,356 um      488,391 um
Power, workload                       131.9 mW        131.9 mW
Static IR drop                        1.81%           1.81%
Insertion delay at SS                 309.3 ps        309.3 ps
Worst clock transition                44.7 ps         44.7 ps
Idle power over full load             10.72%          10.73%
LEF                                   --              equal
SDC, both modes                       --              equal
Scan chains, grid feed points         --              equal
====================================  ==============  ==============

8. Not run or not checked
=========================

No planted wrong patch was run through the proof stage, since the hand patch check
stops such a patch first. The hold-buffer room before the macros' pins was not
checked. The arcs that moved in the Liberty views were read with a one-off comparison
of the tables, which is not part of the project (doc/integration.rst, section 16.3).
