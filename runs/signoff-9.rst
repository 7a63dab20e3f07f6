.. ===========================================================================
.. signoff-9.rst
.. Record of the sign-off at FTQ depth 21
.. ===========================================================================

=====================================================
signoff-9: FTQ depth 21
=====================================================

1. Run
======

Signoff-9 rebuilt commit 47f7a5f from a clean checkout in an empty build
folder at 8 threads, with ``make signoff SIGNOFF_ARGS=--record``. Against
signoff-8, the FTQ has 21 entries instead of 16 (runs/size-1.rst) and its read
ports take entry 0 for identifiers from the depth up. The flow is unchanged.
The routed DEF is byte for byte that of the depth-21 trial of size-1, which
ran at 4 threads. The sign-off command ran every check and recorded
runs/signoff.csv, and ``make checks`` and ``make check-cells`` ran on the same
layout with the sign-off's SS parasitics.

.. figure:: signoff-9.png
   :width: 400

   Routed layout of signoff-9, with the units in colour.

2. Results
==========

The ECO found nothing to do::

    routed: setup 62.28125 ps, hold 6.026256561279297 ps, 0 data and 0 clock limit misses
    trunk nets off M6 and M7 0

The sign-off command ended with::

    PASS  slack        42 of 42 items passed, 368 s
    PASS  drc          3 of 3 items passed, 1150 s
    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst paths were::

    slack setup/func/SS | 0.064708 ns (at least 0), bru_redirect_valid to u_next_select.restore_id[2]$_DFFE_PP_/D
    slack hold/func/FF | 0.00793 ns (at least 0), u_instruction_queue.output_control[16]$_DFF_P_/QN to u_icache.f3_block[221]$_DFF_P_/SI

The own checks gave::

    CHECK clock_tree PASS transition=45.5ps,trunk_off_M6_M7=0.0um transition<=50.0ps,trunk_off_M6_M7=0um
    CHECK clock_latency PASS 314.8ps insertion<=350.0ps
    CHECK slvt_share PASS 1.19% 25.0%
    CHECK utilization PASS 52.05% 52.0+-1.0%
    CHECK idle_power PASS 10.55% 15.0%
    CHECK scan_shift PASS 8 8
    CHECK xcheck PASS 0 0
    CHECK ahb_reset PASS 0 0
    CHECK liberty PASS 1.33ps difference<=2.0ps
    CHECK bench_depths PASS - -
    CHECK cell_breakdown PASS 0 unclassified=0

The figures against signoff-8 are listed below.

==============================  =========  =========
Figure                          signoff-8  signoff-9
==============================  =========  =========
Commit                          44bff6c    47f7a5f
FTQ depth                       16         21
Setup slack, func, SS (ps)      71.5       64.7
Hold slack, func, FF (ps)       9.9        7.9
Clock latency, SS (ps)          241        245
Clock skew (ps)                 22.9       34.7
Insertion delay, derated (ps)   296.1      314.8
Worst clock transition (ps)     44.7       45.5
IR drop (%)                     1.60       1.64
Idle over full-load power (%)   10.75      10.55
Power, workload (mW)            116.7      118.0
Synthesised cells               30,238     33,809
Placed cells                    45,897     49,671
Cell area (um2)                 6,609.1    7,194.2
Die area (um2)                  41,775     42,886
Wire length (um)                441,810    476,099
Router violations               0          0
==============================  =========  =========

The placed cells come from synthesis and each layout step as below
(``make check-cells``).

==================================  =========  =========
Kind                                signoff-8  signoff-9
==================================  =========  =========
Synthesised logic and clock gates   28,977     32,044
Design repair                       5,940      5,807
Setup repair                        5,849      6,763
Hold repair                         3,770      3,808
Port buffers                        820        665
Clock tree                          538        581
Tie cells                           3          3
Placed cells                        45,897     49,671
==================================  =========  =========

The placed count is 329 under the planned 50,000, and the die area of
42,886 um2 meets the outline goal of at most 43,700 um2 at 52.05%
utilisation.

3. Left open
============

Hold at FF has 7.9 ps, 2 ps less than at depth 16, on a shift path into a
scan input. The flow repairs hold to a 10 ps margin on its own extraction,
which reads 6.0 ps on this layout at FF, so the margin is the flow's and not
a miss. The worst setup path is the redirect into the registered restore
identifier, which the longer ``distance()`` arithmetic at a depth that is no
power of two has made 6.8 ps tighter. The clock transition has 4.5 ps to its
limit, and insertion delay 35.2 ps. The sign-off's skew rose from 22.9 to
34.7 ps with 800 more clock pins on the tracking branch; its report names no
register pair, so the rise was not traced further. One mutant survived
as an equivalent mutant (section 8 of tb/README.rst).
