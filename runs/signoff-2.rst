===================================================
signoff-2: gapped macro stacks, first routed record
===================================================

1. Run
======

Signoff-2 ran every check on build/ifu2: the whole flow from synthesis to GDS
with the stacked predictor and tag macros 0.54 um apart, and the buffer names
of route-6. The router finished with no violation. The run wrote the first
row set of runs/signoff.csv.

2. Failing items
================

Twenty-six checks passed. Three failed::

    FAIL structure   unread_input: 30 unread inputs not listed under [[allow]]:
                     ahb_htrans[0], ahb_hwdata[10], ...
    FAIL crossings   unlisted/func: 109 crossings with no [[crossing]] entry
    FAIL electrical  port_buffers: 1 ports meet logic with no buffer or pad
                     between: rst_n

3. Diagnosis and fix
====================

The AHB slave reads only the write-data bits of its writable fields and does
not tell SEQ from NONSEQ, so those 30 inputs are listed with that reason.
The crossings are listed by scheme: resets through their synchronisers, the
single bits through two-flop synchronisers, and the counter select and held
value as words qualified by the toggled handshake. Both checks then passed on
their own.

Timing repair after the clock tree had removed the port buffer of rst_n,
whose only loads are the asynchronous pins of the reset synchroniser, since
no timed path runs through it. The clock stage now marks that buffer
dont_touch (signoff-3).

The main figures were setup +44.8 ps at SS, hold +10.0 ps at FF, IR drop
1.60%, clock latency 260 ps at SS and clock skew 23.6 ps.
