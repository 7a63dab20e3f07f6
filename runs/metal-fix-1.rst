.. ===========================================================================
.. metal-fix-1.rst
.. Record of the metal-only change of release 1.9
.. ===========================================================================

===================================================
metal-fix-1: the metal-only change of release 1.9
===================================================

1. Patch
========

The change starts from release 1.5's routed change, rebuilt by ``make metal`` and
identified by the sha256 of its routed DEF (4a7cd228...). The stage synthesizes
``fix/files.f`` on the base's first-pass floorplan and compares it with release 1.5's
netlist by shared random words. The words of seed 1 alone missed two of the queue's
registers, whose change shows only when the F4 mark, a live block and a free queue
meet, so the stage simulates the words of seeds 1 to 3::

   endpoints: 10585 in both, 6 only in the change
   endpoints whose function changes: 13
   new registers that the patch names: u_address_check.f2_found_mark$_DFF_P_ ...
   METAL CONES PASS

The thirteen changed registers are ``restart_pending``, six registers of the
instruction queue (``count``, ``tail``, ``decode_valid``) and six of the AHB slave's bus
side (``bus_error``, ``bus_ready``, ``read_source``, ``write_flush``). The six new
registers are built from spare flops. The hand patch (``flow/metal_fix_patch.tcl``)
uses 20 spares in four clusters, listed below, beside the AO22 of release 1.5 in
cluster 38.

==========  ==========================================================================
Cluster     Spares and what they build
==========  ==========================================================================
38          ``saved_found`` and ``f1_found_mark`` with their next states (OA332, NOR2,
            OA222), and an AND2x2 that drives F1's mark to F2
7           ``f2_found_mark`` and ``f4_found_mark``, an AND2x2 that drives F2 to F3,
            the NOR2 of the F4 mark and ``f4_tag_good`` and the OR2x2 that adds it to
            the AOI21 of ``verify_deliver``
13          ``f3_found_mark`` and its AND2x2 back to F4
4           ``counter_dropped`` with its next state (XOR2, NOR2, AO21), an OR2x2 for
            the bus side, and an AO22 and an inverter that take the mark into the
            running state of the bus side's branches
==========  ==========================================================================

The flops hold the F1 and F3 marks and ``counter_dropped`` inverted, since a spare flop
has only QN. Their synchronous resets are terms of D. Each flop's clock pin joins the
nearest leaf of the free clock, and the leaf keeps its wires. The patched netlist was
proved equal to the synthesis before routing in every trial, with its certificate
checked and the registers matched by function rather than one to one (the proof's log
line is quoted in tools/README.rst).

2. Causes and fixes
===================

Two layouts were routed. Slacks are the flow's own at SS (setup) and FF (hold), in
ps. Release 1.5's change gives +48.1 and +10.0, and +147.0 ps on the paths through
input B of ``verify_deliver``'s AOI21 ``_36700_``, against +67.5 ps through its tag
match inputs.

=====  ==================================================  ======  =====  ============================
Trial  Change                                              Setup   Hold   Outcome
=====  ==================================================  ======  =====  ============================
a      spare NAND2 on the OA21 ``_36698_`` into input B,   +47.4   +10.0  sign-off: 8 pins over the
       QN to D between clusters, branches of gained nets                  slew limit; equiv pairs no
                                                                          ``counter_dropped``
b      AND2x2 after each stage, OR2x2 on ``_36699_`` into  +47.0   +10.0  sign-off: the exceptions
       B, reset and tag write from nets by the cluster,                   name the wrong F3 flop, and
       OR2x2 net named for the synthesised register                       the record
=====  ==================================================  ======  =====  ============================

The first route rerouted every net that gained a pin, and took the M5 and M6 wiring of
five of them (``_12277_``, ``_12534_``, ``_15738_``, ``net141341``, ``net141386``) down to M2
to M4, which the frozen check forbids. A net that only gains pins now keeps its wires,
and the router adds a branch to the new pins: 14 such nets and the four clock leaves.
The branch is routed in the scratch session between the new pins and the net's driver
or nearest clock pin, with the rest of the net parked on a special net, and the splice
appends it to the net's wires. The router's marks of the parked pins against the held
wires (231 in trial b) are no violation, since those pins are on the net in the change.

In trial a the sign-off's electrical check found the spare flops' QN driving 21 to
36 um between clusters::

   fail slew/func/SS: 8 pins over; worst spare_7_7/A1 0.1431 ns (at most 0.1),
   spare_6_1/QN 0.1411 ns (at most 0.1)

Each stage now drives the next through its cluster's AND2x2. The NAND2 that took the
mark into input B drove 26 um at 0.112 ns; an OR2x2 of ``_36699_`` and the mark takes
its place. The equivalence check found no partner for ``counter_dropped``, a flop without
reset that loads only on a counter read, so its own search cannot place it::

   fail registers: 6 of 8322 registers' next states differ from the synthesised netlist
   note: 1 registers of the synthesised netlist have no partner: u_ahb_registers.counter_dropped

The flop's QN net carries the RTL register's name, which the crossing entry and the
comparison with the RTL use, and the OR2x2 that feeds the bus side carries the
synthesised register's name, which the comparison with the synthesis uses.

The mark joins ``verify_deliver`` at input B, which had 80 ps more than the tag match.
The OR2x2 and the wire to cluster 7 cost it 91 ps, so in the flow's timing the I-TLB
response reaches the queue's ``count[1]`` through B with +56.0 ps and through the tag
match with +67.5 ps, and ``output_control[12]`` through ``_36699_`` with +55.6 ps (+65.1 in
release 1.5's change). The block's worst path is still the base's.

3. Sign-off and figures
=======================

``make metal-fix-signoff`` first signed off trial b on ``signoff/ifu_metal.toml``. Every
check passed but two::

   FAIL  frozen       17 of 19 items passed, 431 s
         fail clock_tree: 1 changes: spare_13_1 (was on spare_13_tie.L, is on clkbuf_leaf_19_clk_free.Y)
         fail listed: 1 frozen.except names that match no change: spare_6_1
   FAIL  record       20 of 21 items passed, 0 s
         fail excepted_endpoints: 518, recorded as 464 (within 0.02)
   SIGNOFF FAIL ifu_metal (not signed off): 30 passed; failed: frozen, record

The exceptions still named trial a's F3 flop, and now name ``spare_13_1`` in its place.
The new crossing puts 54 more endpoints under the clock-domain exceptions, so the
record was written again. The configuration also took the directed tests of release
1.9 as extra benches and the faults of release 1.8's lines (``found_mark_ignored``,
``counter_dropped_ignored``). Trial b, built again in an empty build folder with the
same flow figures, was then signed off with ``--record`` in run signoff-25::

   PASS  frozen       19 of 19 items passed, 238 s
         note: clock_tree: frozen.except allows 6 changes
   PASS  slack        42 of 42 items passed, 277 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  faults       4 of 4 items passed, 9 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifu_metal: 31 passed; not applicable: antenna, levels, record

The figures are listed below against release 1.5's change (signoff-16). Clock figures
are those of the own checks on the sign-off's SS parasitics.

==========================================  =============  =============
Figure                                      Change 1.5,    Change 1.9,
                                            signoff-16     signoff-25
==========================================  =============  =============
Worst setup slack at SS, ``func``           +52.7 ps       +53.0 ps
Worst hold slack at FF                      +9.8 ps        +9.8 ps
Worst setup slack at SS, flow               +48.1 ps       +47.0 ps
Worst hold slack at FF, flow                +10.0 ps       +10.0 ps
DRC violations                              0              0
Static IR drop                              1.59%          1.59%
Power, workload                             117.8 mW       117.8 mW
Insertion delay at SS                       323.3 ps       323.3 ps
Worst clock transition                      47.1 ps        47.1 ps
Spares used                                 1              21
Nets rerouted against the base              8              48
Routed layers of the change                 M1 to M4       M1 to M4
Signal wire                                 479,549 um     479,904 um
Timed endpoints                             37,776         37,788
Cells added, removed, moved, resized        0, 0, 0, 0     0, 0, 0, 0
==========================================  =============  =============

The own checks all passed (``make metal-fix-checks``), the directed tests and the
counter read check among them on the routed netlist::

   CHECK clock_tree PASS transition=47.1ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
   CHECK clock_latency PASS 323.3ps insertion<=325.0ps
   CHECK slvt_share PASS 3.19% 25.0%
   CHECK utilization PASS 51.98%,core=202.770um core=202.77um
   CHECK idle_power PASS 11.22% 15.0%
   CHECK scan_shift PASS 8 8
   CHECK liberty PASS 0.52ps difference<=2.0ps
   CHECK cell_breakdown PASS 0 unclassified=0
   CHECK spares PASS 0 0
   CHECK directed_netlist PASS 16 16
   CHECK counter_reset_top PASS 0 0
   CHECK held_flags PASS 0 0

The four-state, AHB reset and bench depth checks passed as well. The routed DEF has
the sha256 e013d96a708adf07..., and its LEF and both SDC files equal release 1.5's. The
Liberty views were compared with release 1.5's by a one-off comparison of the first
point of each table. The setup arcs of ``itlb_resp_valid`` and ``itlb_resp_fault``
rose by up to 22.6 ps at SS, 13.8 ps at TT and 8.7 ps at FF, and the hold arc of
``itlb_resp_fault`` fell by up to 11.4 ps at SS. The minimum period of ``hclk`` rose by
15.1 ps at SS, through the new term of the bus side. No other arc moved by more than
2.4 ps.

The scripts' extension was checked on the earlier changes: ``make metal`` rebuilt release
1.5's routed DEF byte for byte (4a7cd228...), and the grade ECO's route, splice, database
and finish, rerun in a scratch folder from its patched DEF, gave its routed DEF byte for
byte (0946ac2a...). ``make grade-eco`` gave it again in an empty build folder.

.. figure:: metal-fix-1.png
   :width: 300

   The changed nets of signoff-25's layout (green) and the cells on them, the used
   spares among them (yellow), in the part of the die that holds them
   (flow/picture.tcl with PICTURE_NETS).

.. figure:: metal-fix-1-units.png
   :width: 300

   The whole layout of signoff-25 with the units in colour (flow/picture.tcl): the
   data macros in two rows west of centre, the NLP (cyan) at the loop centre, tags
   east, and the BTB and counters south-east.

4. Not covered
==============

The mark's flops and ``counter_dropped`` stand in no scan chain and have no reset pin,
so a fault on them is not tested by scan. The OR2x2 that names the synthesised register
serves the sign-off's comparison as well as driving the bus side, so the sign-off's
register pairing, not the design, needs the net names. The flow-timing margins are one
extraction's figures. The upset part of ``tests/found_mark`` runs on RTL only.
