.. ===========================================================================
.. grade-2.rst
.. Record of the 950 MHz grade's tree and its sign-off
.. ===========================================================================

==========================================
grade-2: the 950 MHz grade's clock tree
==========================================

1. Cause
========

The tree of grade-1 reached 329.4 ps of insertion at SS against the 325 ps
that the reserve allows (runs/grade-1.rst). The tree builder had put the sinks
at 259.8 to 279.4 ps, 19 ps later than at 850 MHz on a like placement, in 11
levels, and the latest sink was the clock pin of a BTB macro. Each predictor
macro hangs on the ungated tree through a BUFx12f of its own, driven from the
input net of the nearest leaf buffer. That buffer takes 40 ps to drive the
macro's 25 fF clock pin, against 24 ps for a leaf buffer into its registers,
so the macro came 16 ps after the registers around it.

2. Trials
=========

Each trial rebuilt and repaired the tree on grade-1's placement
(``flow/4_cts.tcl`` in a scratch folder). Latencies are the tree builder's own
at SS, without derates, and the flow's after repair, with them.

======================================  ===============  ===========  =====================
Trial                                   Builder (ps)     After        Result
                                                         repair (ps)
======================================  ===============  ===========  =====================
grade-1, upper levels at 37 ps          259.8 to 279.4   322.5        BTB macro latest
Upper levels at 33 ps                   273.6 to 287.7   --           more levels, later
Clusters of 24 within 40 um             257.5 to 283.4   --           later at the end
Sink slew 40 ps                         259.8 to 279.4   322.5        no change
Macro buffer BUFx16f                    259.8 to 279.4   324.5        its input loads the
                                                                      leaf's parent
Macro buffer one level up               259.8 to 279.4   333.9        that net reached
                                                                      57.5 ps of slew
Macro pin on the leaf's net             259.8 to 279.4   345.2        long wire into the
                                                                      leaf
Macro on a copy of the leaf's parent    259.8 to 279.4   321.3        a register latest,
                                                                      setup +51.4 ps
Clusters of 40 within 60 um, with the   244.3 to 262.5   --           fewer leaves
copy
Upper levels at 41 ps, with the copy    240.5 to 254.2   296.3        10 levels
======================================  ===============  ===========  =====================

A copy of the leaf's parent, placed beside it, feeds the macro buffers of that
leaf alone, so the macro passes as many stages as the registers of its leaf
and its load leaves the parent's net. That cured the macro, and a register
became the latest sink. Upper levels built to 41 ps took one level out of the
tree and 25 ps out of its insertion; the leaves keep their own 45 ps bound at
the register pins, and every clock net stays under 50 ps. The grade takes both
(``tree_slew`` and ``macro_clock_tap`` in its settings); the 850 MHz build
keeps its own.

3. Layout and sign-off
======================

Grade-2 is the layout of commit 9d1d482 with these settings (``make GRADE=950
views``). The flow's timing through the stages is listed below, setup at SS
and hold at FF in ps.

==================  ======  ======  =========================================
Stage               Setup   Hold    Notes
==================  ======  ======  =========================================
Tree, repaired      +52.1   +10.0   mean latency 245.1 ps at SS
Global route        +33.8   +10.0   -4.8 ps before repair, overflow 0
Routed              +40.2   +8.9    router violations 0
After the ECO       +40.2   +8.9    no round needed
==================  ======  ======  =========================================

Signoff-12 judged it with ``--record`` and gave SIGNOFF PASS on
``signoff/ifu_950.toml``:

::

   PASS  frozen       4 of 4 items passed, 420 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1005 s
   figures: ... power_mw=131.92 period_ns=1.052 setup_slack_ns=0.045557 hold_slack_ns=0.009001 ...
   SIGNOFF PASS ifu_950: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the ports, pins, pin order and outline with release
1.1's routed DEF with no exception. The IR drop was 1.81%. The worst slack of
each class at SS is listed below.

==========================================  ========
Class (worst endpoint)                      Slack ps
==========================================  ========
Redirect and update inputs (BTB)            +45.6
FTQ (predicted target)                      +51.1
I-TLB input (``u_next_select``)             +51.6
Refill input (``u_icache.beat``)            +53.1
Decode ready (output clock gate)            +94.1
Branch-unit ready outputs                   +107.5
I-TLB address output                        +128.6
Data macros' inputs (loop)                  +188.7
NLP macros' inputs (loop)                   +189.5
I-TLB request ready                         +211.3
Decode outputs                              +277.9
AHB, both ways                              +732.2
==========================================  ========

The loop keeps 189 ps, more than the 70 ps by which a macro that slowed like
the kit's cells would be later (review R34).

4. Clock tree and skew
======================

The insertion delays of the sign-off's parasitics, with the constraints'
derates, are listed below (``make grade-checks``).

=====  =========  ========  ======  ===================================
Clock  Corner     Latest    Spread  Latest sink
=====  =========  ========  ======  ===================================
clk    SS         309.3 ps  94.2    ``u_address_check.address[32]``
clk    TT         223.8 ps  58.6    ``u_btb.pending_entry[54]``
clk    FF         190.1 ps  51.9    ``u_instruction_queue.output_data``
hclk   SS         126.3 ps  33.6    ``u_counter_acknowledge_sync``
=====  =========  ========  ======  ===================================

The sign-off puts the port registers within 23.2 ps of their mean arrival at
SS (``u_address_check.address[32]`` at 269.6 ps against a mean of 246.3 ps),
against 52.6 ps allowed. The widest skew of a timed pair runs from a register
to a root clock gate, whose enable is timed at the gate's own clock pin:

::

   289.7 source latency u_next_select.restore$_SDFF_PP0_/CLK ^
   -79.6 target latency u_track_gate.u_cell/CLK ^
   235.9 setup skew

The gates stand at the root, so their clock comes 180 ps ahead of the
registers. Their enable paths have over 400 ps of slack at placement. Among
registers the arrivals spread over 94 ps at SS with derates, 56 ps without.

5. Own checks
=============

Every own check passed on the layout: clock transition 44.7 ps, insertion
309.3 ps against 325, SLVT 3.21% against 25%, the released core side with a
utilization of 52.26% at the floorplan (55.98% routed), idle power 10.72%
against 15%, scan shift through all eight chains, the four-state check on the
ECO's RTL, fabric reset, Liberty views within 1.36 ps, the bench at FTQ depths
12, 21 and 24 at 1.052 ns, and the cell breakdown. At most five hold buffers
stand ahead of one macro pin (two pins), and 199 of 1,794 macro input pins
have any (``scripts/macro_hold_buffers.tcl``).

.. figure:: grade-2.png
   :width: 400

   Run grade-2, routed: the same floorplan as the released block.
