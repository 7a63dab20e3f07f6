.. ===========================================================================
.. grade-fix-1.rst
.. Record of release 1.9's functional ECO on the grade
.. ===========================================================================

=================================================================
grade-fix-1: release 1.9's functional ECO on the grade's ECO
=================================================================

1. Start and scope
==================

The ECO starts from release 1.6's routed grade ECO (``build/ifu_950_eco``), which
``grade-fix-start-check`` identifies by the sha256 of its routed DEF (0946ac2a...). It
brings that layout to the RTL of release 1.9 (``fix/files.f``), which marks a block that
a way-find hit issues and delivers it at F4 without the answer to its own I-TLB request,
and ends a counter read that the core side did not take in ERROR. The stage synthesizes
``fix/files.f`` with the grade's constraints on the grade's first-pass floorplan, as
release 1.6's ECO did, and compares it with the start by shared random words::

   endpoints: 10585 in both, 6 only in the change
   endpoints whose function changes: 13
       u_instruction_queue.tail\[1\]$_DFFE_PP_/D          cone gates: base 199, changed synthesis 75
       u_next_select.restart_pending$_DFF_P_/D            cone gates: base 175, changed synthesis 64
       u_ahb_registers.bus_error$_DFFE_PP_/D              cone gates: base 39, changed synthesis 38
   METAL CONES PASS

The thirteen are the readers of the delivery (``restart_pending`` and the instruction
queue's count, tail and ``decode_valid``) and the bus-side registers of the ERROR branch
(``bus_error``, ``bus_ready``, ``read_source`` and ``write_flush``). The words of seed 1
show no change at ``decode_valid`` and ``count[2]``, whose new term holds only under a
rarer combination of inputs, so the stage runs the comparison with the words of seed 2,
which show all thirteen (seeds 3 and 4 do too). The six registers
that only the change has are ``saved_found``, ``f1_found_mark`` to ``f4_found_mark`` and
``counter_dropped``.

2. Patch
========

The patch is written by hand in ``flow/grade_fix_patch.tcl`` in the start's own cell and
net names, found by simulating the start's netlist against the changed synthesis and
reading the routed netlist. It is checked by ``scripts/hand_patch.py``, which now
handles new flops named as the changed synthesis names its registers::

   cells added: 15, flops added: 6, cells removed: 0, start pins rewired: 7
       added   eco_found_good OR2x2_ASAP7_75t_R
       added   eco_deliver_found NAND2x1_ASAP7_75t_R
       flop    u_address_check.f4_found_mark$_DFF_P_ SDFHx1_ASAP7_75t_L on the clock of u_address_check.f4_valid$_DFF_P_
       flop    u_ahb_registers.counter_dropped$_DFFE_PP_ SDFHx1_ASAP7_75t_L on the clock of u_ahb_registers.counter_taken$_DFF_P_
       rewired _44730_/B1 from net175508 to eco_net_deliver_found
       rewired _57180_/A1 from _08227_ to eco_net_core_stopped
   check with the words of seed 1: 10591 endpoints, 0 differ
   check with the words of seed 2: 10591 endpoints, 0 differ
   ECO PATCH PASS

The patch holds three parts:

- In ``next_select``, ``saved_found`` is a NOR3 of the inverted reset, ``tag_write`` and
  an OA21 of both flops' QN with the inverted ``find_compare``. ``f1_found_mark`` is one
  OAI22 of the inverted reset and ``find_compare``, and of the inverse of the existing
  AND3 of reset, ``in_run`` and ``saved_valid`` with ``saved_found``'s QN. Three
  inverters carry the mark through F2 to F4, each flop on the free clock of its stage's
  valid flop.
- The term of ``verify_deliver`` inside ``f4_live`` is the AO32 ``_44730_``, with the tag
  match on its A pins and the buffered stop term on B1 and B2. The mark joins the stop
  term: a NAND2 of the stop term's inverse and the OR2 of the mark's and
  ``f4_tag_good``'s QN drives B1 and B2, and its inverter the second copy of the term in
  the queue's count (the AOI21 ``remap176886``). The tag match passes no new gate, and
  ``verify_stop`` keeps the old stop term.
- In ``ahb_registers``, ``counter_dropped``'s D is an AOI22 of the request and
  ``counter_taken`` compared by an XOR2 and an XNOR2, with the inverted
  ``take_baseline`` and its own QN. The three places of the ERROR condition that read
  the inverted ``core_running_hclk`` take it with ``counter_done && counter_dropped``
  added by an AO21, and its inverter. The other readers of ``core_running_hclk`` keep it.

The check was seen failing on a first patch that fed the mark to the AO32 alone and the
refused read to the loads of the AO21 ``_57180_`` alone: eight endpoints differ under
both seeds (``count[0]`` to ``count[2]``, ``bus_error``, ``read_source`` and
``write_flush``). ``scripts/eco_except.py``, which now reads
the reports of both ECOs, was seen failing with release 1.9's report alone (``listed,
but the patch neither removes nor adds it: _44410_``).

Every trial's patched netlist was proved equal to the changed synthesis before routing,
with its certificate checked (the proof's log line is quoted in tools/README.rst).

3. Trials
=========

The stages took 101 s for synthesis, about 20 s each for the cones and the patch check,
57 s for the layout, 18 s for the proof, 12 s for the held route and splice, 18 s for
the finish and 25 s for the views. The layout stage is release 1.6's (``flow/8_eco_patch.tcl`` with every start cell held
and the held route), with two additions. Release 1.6's database is read back from a
DEF and keeps no supply rules, so the stage sets the grid's own where the start has
none. With ``ECO_CLEAR_WIRES=1`` no new cell may stand where a held wire or via lies
within the spacing of its shapes on M1, or the end-of-line reach on M2, and each pin on
M1 alone must keep a free M2 track, no two pins sharing the only one. The place of any
other cell is blocked and the new cells are legalized again. Five layouts were made.
Slacks are the flow's own, in ps, at SS (setup) and FF (hold), from its extraction of
the routed layout. The start gave +40.2 and +8.9.

=====  =========================================  ======  =====  ===============================
Trial  Patch and placement                        Setup   Hold   Outcome
=====  =========================================  ======  =====  ===============================
a      ``find_compare``'s inverse from the        --      --     2 router violations on M2 at a
       buffer net159298                                          new flop's scan enable
b      from net159297, by the state flops         --      --     2 shorts of held M2 wires with
                                                                 new flops, 3 EOL at the OA21
c      new cells off held wires on M1 and M2,     --      --     5 router violations at pin
       20 nm halo                                                access, held wires on M2
d      end-of-line reach on M2 and free M2        +36.9   +8.9   routed clean, the mark's OAI21
       tracks over M1 pins, OAI21 of both QN                     stood by ``f4_tag_good``
e      as d, the OAI21 split into OR2 and NAND2   +40.3   +8.9   sign-off
=====  =========================================  ======  =====  ===============================

4. Causes and fixes
===================

In trial a the legalizer put the mark's gates and flops 15 um east of the state flops,
drawn there by the ten loads of net159298, and the scan stitch joined a new flop to a
chain of the FTQ's flops. Taking ``find_compare``'s inverse from its other buffer
(net159297), whose loads stand by the state flops, kept them there. On the routed grade
the free sites by the state flops lie under held M2 wires, which the SDFH flops' M2 pins
and obstructions shorted in trial b (``_08276_`` and ``_35313_``). Blocking the places
that a held wire crosses cleared the shorts, and the end-of-line reach and the free
tracks over M1 pins cleared the pin access. Nine cells were moved off held wires in
trial e.

In trial d the single OAI21 of the mark, ``f4_tag_good`` and the stop term's inverse
stood 25 um north-east of the AO32, towards ``f4_tag_good``'s flop 38 um away, and the B
side, with the repair's buffer, arrived at 1,048 ps, after the tag match. In trial e an
OR2 takes the long wire on the registers' early path and the NAND2 stays by the AO32.
The endpoints of the delivery, with the start's slacks, are listed below.

================================  ==========  ==========  ==========
Pin (flow's timing at SS)         Start       Trial d     Trial e
================================  ==========  ==========  ==========
``_44730_/B1`` arrival            964.1 ps    1,047.9 ps  1,008.7 ps
``_44730_/A2`` arrival            1,039.9 ps  1,041.8 ps  1,040.1 ps
``tail[1]`` D setup               +57.3 ps    +36.9 ps    +55.8 ps
``count[2]`` D setup              +55.3 ps    +39.7 ps    +57.6 ps
``restart_pending`` D setup       +106.3 ps   +80.5 ps    +109.8 ps
``decode_valid`` D setup          +94.6 ps    +81.7 ps    +93.4 ps
================================  ==========  ==========  ==========

So the F4 path through the AO32 keeps +55.8 ps at ``tail[1]``, 1.5 ps under the start,
and the flow's worst path is the start's own, in the BTB's round-robin state. The new
flops' hold at FF in the flow's timing lies between +32.2 ps (``counter_dropped``) and
+75.4 ps (``f2_found_mark``), and their setup at SS at +307 ps or more. The repair added
three buffers on long new nets and four hold buffers on the new flops' scan paths.

.. figure:: grade-fix-1.png
   :width: 300

   The cells that release 1.6's and release 1.9's ECOs added to the grade, in yellow,
   in the part of the die that holds them (flow/picture.tcl with PICTURE_START_DEF).

5. Wires and scan
=================

Fifty-eight nets changed, four clock leaves among them, and were routed on M2 to M7
with every other wire held. The leaves' worst slew rose from 22.0 to 33.9 ps at SS in
the flow's timing, on leaf 10, which gained ``f1_found_mark`` and ``f4_found_mark``.
The six flops joined the chains of their clocks: chain 2 grew from 1,178 to 1,180 flops
and chain 3 from 1,179 to 1,183, and neither changed its inversion.

6. Sign-off and own checks
==========================

``make grade-fix-signoff`` ran the sign-off and the own checks, in 51 and 42 minutes
in the two runs below. Every check but two passed in the first run, which ended::

   PASS  slack        42 of 42 items passed, 333 s
   PASS  frozen       7 of 7 items passed, 420 s
   FAIL  faults       0 of 2 items passed, 22 s
   FAIL  record       20 of 21 items passed, 0 s
   SIGNOFF FAIL ifu_950_eco (not signed off): 30 passed; failed: faults, record

The faults put release 1.4's lines back into release 1.5's files, which ``make
directed-check`` no longer reads since its list became release 1.9's, so they were pointed at the same lines in release 1.9's files, and
the faults check then passed alone (``PASS faults 2 of 2 items passed``). The record
fails on ``excepted_endpoints: 512, recorded as 464``: the eight new crossings from
``counter_dropped`` into the bus side come under the maximum delay between the clocks,
and the figure needs a run with ``--record``. The second run gave::

   PASS  slack        42 of 42 items passed, 680 s
   PASS  frozen       7 of 7 items passed, 402 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  faults       2 of 2 items passed, 12 s
   FAIL  record       20 of 21 items passed, 0 s
   SIGNOFF FAIL ifu_950_eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Setup at SS is +45.8 ps (``bru_update_target[17]`` to ``u_btb.round_robin[1]``), hold at
FF +9.0 ps, and the static drop 1.816% on VSS and 1.641% on VDD.

The configuration then took the directed tests of release 1.9 as extra benches at the
grade's period, and the faults of release 1.8's lines (``found_mark_ignored``,
``counter_dropped_ignored``). The ECO, built again in an empty build folder from
``make grade-eco`` on, gave the same routed DEF, and run signoff-26 signed it off with
``--record``::

   PASS  bench        16 of 16 items passed, 120 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  frozen       7 of 7 items passed, 201 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  faults       4 of 4 items passed, 8 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifu_950_eco: 31 passed; not applicable: antenna, levels, record

The routed DEF of the ECO has the sha256 4816db496f1bd2e0..., and a later rerun of
every stage gave it again byte for byte. The frozen check counts 33 cells added against the grade (release 1.6's five and
release 1.9's 28), one removed (``_44410_``), none resized or moved, and 74 nets
rerouted. The crossings check passed ``qualified/u_ahb_registers.counter_dropped`` with
8 crossings. The own checks on the ECO's layout, with the sign-off's SS parasitics,
gave the lines below, in the second run and again in signoff-26::

   CHECK eco_except PASS 0 0
   CHECK clock_tree PASS transition=44.7ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 309.5ps insertion<=325.0ps
   CHECK slvt_share PASS 3.21% 25.0%
   CHECK utilization PASS 52.26%,core=202.770um core=202.77um
   CHECK idle_power PASS 10.79% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK xcheck PASS 0 0
   CHECK ahb_reset PASS 0 0
   CHECK liberty PASS 1.36ps difference<=2.0ps
   CHECK bench_depths PASS - -
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK directed_netlist PASS 16 16
   CHECK counter_reset_top PASS 0 0
   CHECK held_flags PASS 0 0

The counter read check was also run on release 1.6's routed netlist, where it stops at
the fault, as it must::

   BENCH FAIL: counter read of RESTEERS ended OKAY with 00000000, not taken by the core side

7. Against release 1.6's ECO
============================

The main figures of the ECO are listed below beside those of release 1.6's ECO. Slacks
are the sign-off's, release 1.6's from signoff-17 and release 1.9's from signoff-26.

====================================  ==============  ==============
Figure                                Release 1.6     Release 1.9
====================================  ==============  ==============
Setup slack at SS                     +45.2 ps        +45.8 ps
Hold slack at FF                      +9.0 ps         +9.0 ps
Router violations                     0               0
DRC violations (judged)               0               0
Static IR drop                        1.81%           1.82%
Placed cells, no fill, decap or tap   50,518          50,546
Cell area                             7,251.6 um2     7,255.7 um2
Wire length                           488,391 um      488,962 um
Power, workload                       131.9 mW        131.9 mW
Insertion delay at SS                 309.3 ps        309.5 ps
Worst clock transition                44.7 ps         44.7 ps
Idle power over full load             10.73%          10.79%
Cells added to the grade              5               33
Cells removed from the grade          1               1
Nets rerouted against the grade       16              74
Nets changed against the start        16              58
====================================  ==============  ==============

The Liberty views of the ECO were compared with release 1.6's by a one-off comparison
of their tables. The setup arcs of ``itlb_resp_ppn`` fell by up to 2.7 ps at SS, the hold
arcs of ``itlb_resp_fault`` and ``itlb_resp_valid`` rose by up to 3.2 and 3.7 ps, and the
arcs of ``bru_redirect_pc``, whose flops sit on the changed leaves, moved by up to 7.5 ps
(setup, less) and 6.9 ps (hold, more) at SS. The Liberty check holds the views to the
routed block within 2 ps.

8. Not run or not checked
=========================

The upset part of ``tests/found_mark`` runs on RTL only. The check of cells off held wires is a rule of
thumb for pin access: it gave a clean route here, and the router, not the check, is the
judge. The GDS of release 1.6's ECO, rebuilt to confirm that the shared scripts leave it
unchanged, differs from the earlier one only in its time stamps, and its DEF, database,
netlist and parasitics are equal byte for byte. The hold-buffer room before the macros'
pins was not checked.
