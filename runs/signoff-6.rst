.. ===========================================================================
.. signoff-6.rst
.. Record of the first sign-off with the raised western NLP pair
.. ===========================================================================

==================================================
signoff-6: raised NLP pair, port and clock misses
==================================================

1. Run
======

Signoff-6 rebuilt commit 4499d1c, whose floorplan raises the western NLP pair
level with the upper data row (runs/route-10.rst), in an empty build folder
(build/ifu8) at 8 threads. The sign-off command and ``make checks`` then ran
on that layout.

.. figure:: signoff-6.png
   :width: 400

   Routed layout of signoff-6. The gap between the data rows now runs east
   into the loop channel, under the raised western NLP pair.

2. Results and failing items
============================

The router closed with no violation and no global overflow, and setup at SS
rose to +66.4 ps. Two checks failed, one of the sign-off command and one of
the project's own::

    FAIL  electrical   12 of 13 items passed, 306 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: itlb_resp_ppn[14]
    SIGNOFF FAIL ifu (not signed off): 28 passed; failed: electrical

    transition ss: worst 52.82 ps at clkbuf_leaf_13_clk_free/A, 10 pins over 50 ps
    CHECK clock_tree FAIL transition=52.8ps,trunk_off_M6_M7=0.0um

Every other own check passed, idle power at 10.80%.

3. Diagnosis and fix
====================

Setup repair after the tree had split the fanout of the port buffer of
``itlb_resp_ppn[14]`` and hung an XOR of the I-TLB compare straight on the
port's net. The flow now holds the nets between the ports and their buffers
from the tree stage on.

The ten slow pins are the loads of one net of the ungated tree,
``clknet_4_3__f_clk_free``: a BUFx6f that drives five leaf buffers and the
four BTB macros' clock buffers, 25 fF in all. The flow's own extraction read
52.5 ps there, but the ECO counted these pins as data misses, because it
asked the timer whether each pin was a clock pin, which it is not for a
buffer's input. Its data repair, which leaves clock nets alone, then ran
three rounds without effect. The ECO now takes a miss on any pin of a clock
net as a clock miss, gives the net's driver the next larger clock buffer,
and routes that buffer's nets again, until no clock net reads over 47 ps at
SS.
