.. ===========================================================================
.. far-target-1.rst
.. Record of the direct target test across 4 MiB
.. ===========================================================================

=====================================================
far-target-1: direct targets across a 4 MiB boundary
=====================================================

1. Fault
========

F3 forms the target of a direct jump or branch as pc + imm. Each slot adds the low 20
bits of the word address, and ``VA[38:22]`` comes from the block's own upper bits, their
increment or their decrement, chosen by the carry of that sum and the sign of the
offset. A taken exit uses either step only where its target lies across a 4 MiB
boundary, and the main bench keeps every program inside one 2 MiB-aligned run of pages
(tb/README.rst, section 12). With the decrement of ``fix/address_check.sv``, line 316, made an increment,
a backward ``jal`` or branch across the boundary predicts a target 8 MiB too high, and
the test command still passed. On commit 3630c05 with that line changed, ``make
directed-check`` gave::

   CHECK directed PASS 17 17

The sign-off's coverage of ``ifu_metal`` on commit 3630c05, with every bench, directed
tests included (``signoff run signoff/ifu_metal.toml --only coverage``), listed the
increment's arm as never reached. The decrement's arm was reached, on slots whose
result no exit used, so no check could see it::

   lines     99.77 %, 869 of 871 covered; not fix/address_check.sv:331, :332
   branches  99.265 %, 405 of 408 covered; not ... fix/address_check.sv:331 (elsif) ...

2. Test
=======

``tests/far_target`` builds a loop of ten blocks around a 4 MiB boundary drawn from the
seed: ``jal`` back and forward across it near the full reach of 1 MiB, short ``jal``
across it both ways, ``beq`` across it both ways, and ``jal`` beside it on each side.
Every predicted-taken exit must carry the program's slot and exactly pc + imm from the
first block on, and after warm-up 50 passes must run with no redirect. The part
``trained`` keeps the next-line predictor on, and the part ``resteer`` turns it off, so
that every taken exit resteers at F3 to its target. ``make directed-check`` and ``make
directed-netlist-check`` run both, and the four sign-off configurations of release 1.9
run them as an extra bench and hold the changed line as the fault
``upper_previous_plus`` (``tests/cases/faults/fix_upper_previous_plus.patch``). With
the line changed, ``make directed-check`` on commit 8d40d3d gave::

   far_target     +part=trained +seed=1  FAIL     0.0
       BENCH FAIL: block 64b0c00320 exits taken at slot 4 to 64b13003a0, the program
       at slot 4 to 64b0b003a0 (block 0 of the loop, jal back across the boundary,
       near the full reach), in warm-up (347.508 ns, cycle 296)
   far_target     +part=resteer +seed=2  FAIL     0.0
       BENCH FAIL: block 01300003b8 exits taken at slot 7 to 0130700410, the program
       at slot 7 to 012ff00410 (block 0 of the loop, jal back across the boundary,
       near the full reach), in warm-up (346.332 ns, cycle 295)
   CHECK directed FAIL 17 19

An increment that steps by two also fails both parts (tests/far_target/README.rst,
section 7).

3. Sign-off
===========

``make signoff`` on commit 8d40d3d, in an empty build folder at 8 threads, rebuilt
every start byte for byte, gave the four layouts of release 1.9 the routed DEFs of
their recorded runs (e013d96a, 4816db49, 36def9bc and 6f2b22fe), and signed them off
as signoff-27 (``ifu_metal``), signoff-28 (``ifu_950_eco``), signoff-29
(``ifu_wide_data``) and signoff-30 (``ifu_tall``). The layouts were built first by the
same targets, and the command then took 34.7 minutes::

   SIGNOFF PASS ifu_wide_data: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_tall: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ifu_950_eco: 32 passed; not applicable: antenna, levels

Each faults check caught the new fault with the four earlier ones::

   upper_previous_plus: the command exited with 2 and printed 'CHECK directed FAIL'

Every own check passed, and on each routed netlist the directed tests gave ``CHECK
directed_netlist PASS 18 18``, the two runs of ``tests/far_target`` taking 0.6 to 2.2 s.
The record check found every figure equal to runs/signoff.csv, so the slacks, drop,
power and mutant counts are those of release 1.9.

The test command (``.ci/run``) passed on commit 4efea85 in a clean checkout with an
empty HOME in 636 s, with ``CHECK directed PASS 19 19`` on release 1.9's RTL and on the
derivative's list, and the faults check of ``make metal-fix-bench-check`` passing.

.. figure:: far-target-1.png
   :width: 300

   The layout of ``ifu_metal`` in signoff-27 with the units in colour
   (flow/picture.tcl), which equals release 1.9's: data macros in two rows west of
   centre, the NLP (cyan) at the loop centre, tags east, and the BTB and counters
   south-east.

4. Results
==========

The figures before and after are listed below.

==============================================  ===============  ===============
Figure                                          3630c05          8d40d3d
==============================================  ===============  ===============
Directed runs on release 1.9's RTL              17 of 17 pass    19 of 19 pass
Directed runs with line 316 changed             17 of 17 pass    17 of 19 pass
Directed runs on each routed netlist            16 of 16 pass    18 of 18 pass
Faults caught, each configuration of 1.9        4 of 4           5 of 5
RTL lines covered, every bench                  869 of 871       871 of 871
RTL branches covered, every bench               405 of 408       406 of 408
==============================================  ===============  ===============

The coverage that binds at a release, by the design's own bench alone, stays at 99.8%
of lines and 99.3% of branches, and the mutant check's draw is unchanged (29 of 30 and
20 of 20).

5. Not covered
==============

Only pc + imm targets are checked. A BTB target, a return and an indirect jump across
the boundary are not tried, nor ``VA[38:22]`` at 0 or all ones. Decode is always ready
and the I-TLB always answers in one cycle. The main bench was not changed, so its own
coverage still leaves the increment's arm unreached.
