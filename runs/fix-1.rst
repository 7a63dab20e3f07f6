.. ===========================================================================
.. fix-1.rst
.. Record of release 1.9's RTL and its tests
.. ===========================================================================

=================================================
fix-1: release 1.9's RTL against release 1.8's
=================================================

1. Faults
=========

Release 1.8's RTL has two faults at the ports. A block that a restart lookup finds is
checked a second time at F4, from a new I-TLB request that F3 offers in one cycle
only, and F4 needs its answer one cycle after acceptance. A refused or walking check
restarts the block, and the path from a refused check to the next is seven cycles, so
an I-TLB that refuses in step with it, takes one request in three, or walks on every
request stops fetch for as long as it does so. On the AHB slave, a counter read whose
request reaches the core side at the edge at which ``core_running`` falls ends in
ERROR only while the bus side sees the reset's crossing no later than the acknowledge's,
an order that only the two synchronisers' delays keep.

2. Tests
========

The tests were written first, in files of their own, and fail on release 1.8's RTL
(``metal/files.f`` and ``rtl/ahb_registers.sv``). ``make directed-1.8-check``,
``make check-counter-reset-1.8`` and ``make check-counter-reset-top-1.8`` pass only
when each gives its fault line. On commit 228be4a, in the test command, they gave::

   itlb_rhythm    +part=rhythm +seed=1   CAUGHT   0.2
       BENCH FAIL: no block reached decode in cycles 200 to 400 of part rhythm, I-TLB not
       ready in cycles 7n+6, 2 needed (17422.440 ns, cycle 14815)
   itlb_rhythm    +part=third +seed=2    CAUGHT   0.1
       BENCH FAIL: no block reached decode in cycles 200 to 400 of part third, I-TLB ready
       in cycles 3n+2 only, 2 needed (8006.208 ns, cycle 6808)
   itlb_rhythm    +part=walk +seed=3     CAUGHT   0.2
       BENCH FAIL: no block reached decode in 2000 cycles of part walk, every I-TLB answer
       6 cycles after its request (12743.136 ns, cycle 10836)

   BENCH FAIL: counter read of REDIRECT ended OKAY with 0000000d in variant core_running
   late, not taken by the core side (request at edge 12217, reset at edge 12217), the
   value of the read before, in case 178, REDIRECT read, core reset 2.95 ns after its
   address phase (14421.370 ns)

   BENCH FAIL: counter read of REDIRECT ended OKAY with 00000025, not taken by the core
   side (request at edge 46530, reset at edge 46530, core_running 2 hclk edges late),
   the value of the read before, in case 146, REDIRECT read, core reset 2.150 ns after
   its address phase (55059.420 ns)

The first three are ``tests/itlb_rhythm``, the fourth the slave alone
(``tests/counter_reset``), whose model gives the ``core_running`` crossing one more
``hclk`` cycle, and the last the whole block (``tests/counter_reset_top``), which
forces the same skew on the first stage of the block's synchroniser.

3. Fix
======

The RTL of ``fix/`` marks a block that a restart lookup issues, carries the mark from
F1 to F4, and delivers a live marked block whose own tag read is valid with correct
parity, whether or not its own check has been answered (specification, section 17).
The restart lookup's request is held until taken, and interface section 2.4 states
what happens to each kind of request that is not taken. The core side of the slave
loads ``counter_dropped`` from ``take_baseline`` with each new counter request, and a
read whose mark is set ends in ERROR, so the outcome no longer rests on the order of
the two crossings. Design review section 12 lists the findings on the change and what
covers each.

4. Results
==========

The counts before and after are listed below, from the runs of section 2 and from
``make directed-check``, ``make check-counter-reset`` and ``make
check-counter-reset-top`` on ``fix/``.

=============================================  ===============  ===============
Figure                                         Release 1.8      Release 1.9
=============================================  ===============  ===============
Blocks to decode in 2000 cycles, rhythm        at most 4        856 to 859
Blocks to decode in 2000 cycles, one in three  at most 4        333 to 335
Blocks to decode in 2000 cycles, walk of 6     at most 4        143
Cut reads not taken that end OKAY, slave       4                0
Cut reads not taken that end OKAY, block       15               0
=============================================  ===============  ===============

The routed netlists of the four layouts of release 1.9 pass the 16 directed runs that
run on netlists and the counter read check of the whole block, in the own checks of
signoff-22 and signoff-24 to signoff-26, with the counts of the RTL.

5. Not covered
==============

The I-TLB patterns are periodic, and the counter read tests give the crossing one skew
on zero-delay netlists. The tag upset of ``tests/found_mark`` runs on RTL only, and
the mark's other cases were not run on release 1.8's RTL, which has no mark.
