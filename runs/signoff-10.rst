.. ===========================================================================
.. signoff-10.rst
.. Record of the sign-off of the release 1.2 ECO
.. ===========================================================================

=====================================================
signoff-10: the ECO of release 1.2
=====================================================

1. Run
======

Signoff-10 rebuilt commit 5576b6b from a clean checkout in an empty build
folder at 8 threads, with ``make signoff SIGNOFF_ARGS=--record``, in 39.5
minutes. The make rebuilt release 1.1's layout from ``rtl/`` and found its
routed DEF equal to release 1.1's by sha256, synthesized the changed RTL of
``eco/``, computed the patch, applied it with the layout stage of eco.mk,
proved the patched netlist equal to the changed RTL, and finished the
layout and its views. The sign-off command then ran every check of
``signoff/ifu_eco.toml`` and recorded the ``ifu_eco`` rows of
runs/signoff.csv, and ``make eco-checks`` ran every own check on the same
layout with the sign-off's SS parasitics. The routed DEF is byte for byte
that of trial 7 of runs/eco-1.rst, which ran in the working tree.

.. figure:: signoff-10.png
   :width: 400

   Routed layout of signoff-10, with the units in colour.

2. Results
==========

The ECO stage reported::

    cells added        151
    cells removed      43
    cells resized      0
    nets rerouted      237
    router violations  0
    antenna violations 0
    routed, extracted
    ss  setup WNS    22.31 TNS       0.00   hold WNS    29.34 TNS       0.00
    ff  setup WNS   247.61 TNS       0.00   hold WNS     6.02 TNS       0.00

and the equivalence checker proved the patched netlist equal to the changed
RTL (its verdict: equivalent). The sign-off command ended with::

    PASS  equiv        6 of 6 items passed, 235 s
    PASS  frozen       7 of 7 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 353 s
    SIGNOFF PASS ifu_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed each kept item with no change beyond the listed
exceptions::

    note: placement: frozen.except allows 43 changes
    note: clock_tree: frozen.except allows 1 changes
    figures: cells_added 151, cells_removed 43, cells_resized 0, cells_moved 0, nets_rerouted 293

The sign-off counts 293 rerouted nets against the stage's 237, since the
router also moved wires of nets next to the changed ones. Its worst paths
were::

    slack setup/func/SS | 0.031146 ns (at least 0), bru_redirect_valid to u_address_check.address[12]$_DFFE_PP_/D
    slack hold/func/FF | 0.00793 ns (at least 0), u_instruction_queue.output_control[16]$_DFF_P_/QN to u_icache.f3_block[221]$_DFF_P_/SI

The next setup paths end on ``count[1]`` and ``count[3]`` from
``bru_update_valid`` (+33.3 and +33.5 ps). The patch's compare and the
held release load ``bru_redirect_valid``, ``bru_update_valid`` and the
``head`` registers, so paths from them that the ECO did not change lost
time as well, and setup at SS fell from +64.7 to +31.1 ps. Hold at FF is
unchanged, on a path that the ECO did not touch. The gate simulation of the
final netlist ran the same_edge part of the branchless run among its 24
items and passed.

The own checks gave::

    CHECK clock_tree PASS transition=45.5ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 314.9ps insertion<=350.0ps
    CHECK slvt_share PASS 1.19% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.57% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 1.62ps difference<=2.0ps
    CHECK bench_depths PASS - -
    CHECK eco_except PASS 0 0
    CHECK cell_breakdown PASS 0 unclassified=0

The clock latency check gives 314.9 ps at SS, 229.9 ps at TT and 196.6 ps at
FF, each at least 35 ps under 350 ps. The scan shift ran the new flop on
chain 3, now 1,179 flops long and inverted. The four-state check and the
bench depth check ran the changed RTL and the ECO's run list.

The figures against signoff-9 (release 1.1) are listed below.

==============================  =========  ==========
Figure                          signoff-9  signoff-10
==============================  =========  ==========
Commit                          47f7a5f    5576b6b
Setup slack, func, SS (ps)      64.7       31.1
Hold slack, func, FF (ps)       7.9        7.9
Clock latency, SS (ps)          245        245
Clock skew (ps)                 34.7       34.7
Insertion delay, derated (ps)   314.8      314.9
Worst clock transition (ps)     45.5       45.5
IR drop (%)                     1.64       1.64
Idle over full-load power (%)   10.55      10.57
Power, workload (mW)            118.0      118.1
Synthesised cells               33,809     33,576
Placed cells                    49,671     49,779
Cell area (um2)                 7,194.2    7,204.6
Die area (um2)                  42,886     42,886
Wire length (um)                476,099    478,021
Router violations               0          0
==============================  =========  ==========

The placed cells come from synthesis and each layout step as below
(``make eco-checks``, the ECO's cells as a class of their own).

==================================  =========  ==========
Kind                                signoff-9  signoff-10
==================================  =========  ==========
Synthesised logic and clock gates   32,044     32,007
Design repair                       5,807      5,806
Setup repair                        6,763      6,758
Hold repair                         3,808      3,808
Port buffers                        665        665
Clock tree                          581        581
Tie cells                           3          3
ECO patch and its repair            --         151
Placed cells                        49,671     49,779
==================================  =========  ==========

The 43 cells that the patch removed were 37 synthesized cells, one of
design repair, five of setup repair and none of the tree. The synthesized
count of the ECO's own netlist (33,576) is not that of the layout, whose
cells outside the patch are release 1.1's.

3. Left open
============

Setup at SS has 31.1 ps of margin, half of release 1.1's, on paths from the
branch unit's ports. Hold at FF stays at 7.9 ps. The patch rests on its own
simulation, which twice passed a patch that the equivalence proof then
rejected (runs/eco-1.rst); the stage's proof and the sign-off's equivalence
check are what stand behind this layout. One mutant survived as the
equivalent mutant of release 1.1 (tb/README.rst, section 8).
