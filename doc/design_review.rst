.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ===========================================================================

=====================================
Hairstreak IFU: design review
=====================================

1. Result
=========

The plan was reviewed before design work against the requirements alone. Each finding
below gives the failing case, its severity, the fix that the specification now carries,
and the bench run or layout run that covers it. Bench runs are named by their plusargs
(see tb/README.rst). Layout runs are recorded in runs/.

The serious findings are listed below.

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 6 30 30 34

   * - No.
     - Failing case
     - Fix
     - Cover
   * - R1
     - FTQ entries freed only by branch updates: 17 branchless blocks fill a 16-entry
       FTQ and fetch deadlocks; two branches a block need two updates a block.
     - One update per FTQ entry, for every block, in order, with all its branches
       (interface 2.3).
     - Bench ``test=branchless``; full throughput with two branches a block in
       ``test=loops``.
   * - R2
     - A restart after F3 does not undo F3: a call in a block whose way is mispredicted
       pushes twice; history and FTQ tail leak.
     - A restart at F4 acts as a redirect to the block's own address and restores
       history, return stack and FTQ tail from the block's checkpoint (spec 2.4).
     - Bench ``test=calls``: call in a way-mispredicted block and in a missing block,
       each followed by the return chain.
   * - R3
     - A refill outlives a redirect and never finds a free array cycle; a second miss to
       the same line fills a second way.
     - Beats and tag writes take write cycles ahead of F0; a redirect cancels only the
       owed restart; one miss outstanding; a way-find miss waits (spec 2.6).
     - Bench ``test=miss``: redirect between the request and each beat, then a second
       access to the missed line.
   * - R4
     - The init sweep leaves BTB and counters unknown, so the first branch makes F3 and
       decode valid unknown in four-state simulation.
     - The sweep also writes every BTB entry invalid and every counter row weak
       (spec 2.9); predecode is gated by the tag valid bit.
     - Four-state reset check (``make check-xcheck``) with a branch in the first
       blocks. On RTL an unknown condition takes one branch, so this check did not
       fail on a copy with the counter rows left unswept; the bench's check for
       unknown bits at the ports in the four-state simulator is the other cover.
   * - R5
     - A refill writes beat 1 into a victim whose tag is still valid; a redirect into the
       old line returns the new bytes.
     - Victim tag and its two NLP entries are written invalid before the first beat, the
       new tag last (spec 2.6).
     - Bench ``test=miss``: redirect into the victim line between the beats.
   * - R6
     - A tag write from a stale copy revives a flushed partner way; an outstanding refill
       revives its line after a flush.
     - Every tag write is a read-modify-write from a fresh read; a flush during a miss
       makes its tag write invalid (spec 2.6, 2.9).
     - Bench ``test=ahb``: flush while a miss is outstanding, then accesses to both ways
       of the set.
   * - R7
     - With ``VA[12]`` unlike ``PA[12]`` a refill written at the physical set is never
       found.
     - The outstanding miss records its virtual set and victim way (spec 2.6).
     - Bench ``test=miss``: a page mapping ``VA[12] = 1`` to ``PA[12] = 0``.
   * - R8
     - Ready and valid are registers with synchronous reset and complete a transfer at
       the first edge inside a reset.
     - The asynchronously asserted reset-synchroniser output forces the core's valid
       and ready outputs to 0 at once (interface 4.4). The AHB slave's ready output is 1
       in reset instead (R22).
     - Bench ``test=core_reset`` and ``test=fabric_reset``: each reset alone in
       mid-traffic with valid held high, checked at the first edge.
   * - R9
     - Insertion delay misses 350 ps in LVT or RVT from a north clock pin.
     - Clock pin above the loop centre, root gates east of the data array, SLVT clock
       cells.
     - Insertion-delay script on the routed database at every corner (runs/).

The minor findings are listed below.

.. list-table:: Minor findings
   :header-rows: 1
   :widths: 6 30 30 34

   * - No.
     - Failing case
     - Fix
     - Cover
   * - R10
     - The NLP loop budget left out the clock-path derates (about 710 ps remain, not
       820 ps).
     - The 14 loop macros share one clock gate; budget restated.
     - Routed slack of the loop at SS (runs/).
   * - R11
     - The F3 budget left out the scan flop and the BTB compare.
     - BTB ways registered raw at F2; compare inside F3.
     - Placed slack of the F3 recursion at SS (runs/).
   * - R12
     - Predictor writes find no free cycle at full rate; a counter row written from an
       old copy undoes other updates.
     - A full NLP write buffer takes the next F0 cycle; counter rows are written only on
       a change, from a fresh read (spec 2.8).
     - Bench ``test=loops``: repeated training of one two-block loop, and no update
       wait once the counters are trained.
   * - R13
     - A refill left the victim position's NLP entries valid.
     - Covered by the fix of R5.
     - As R5.
   * - R14
     - An I-TLB fault could send a miss request; a failed refill read had no way to
       report.
     - A fault suppresses compare and request; a beat error gives an access fault.
     - Bench ``test=miss`` and ``test=tlb``.
   * - R15
     - A reset of one side alone causes a flush through the toggle handshake.
     - After either reset the core side takes the synchronised toggle as its baseline.
     - Bench ``test=core_reset`` and ``test=fabric_reset`` after an odd number of
       flushes.
   * - R16
     - Scan ports unconstrained in ``func``.
     - Delays on the scan ports in both modes.
     - The flow's check for unconstrained endpoints in CI.
   * - R17
     - 6.8 G/s holds only for exits in slot 7 and entries in slot 0.
     - The specification names that workload (spec 5).
     - Bench ``test=workload``, figure ``instructions_per_ns``.
   * - R18
     - The I-TLB tag has about 550 ps to reach the instruction queue in the west band.
     - Its hit gates only valid bits, never the 256-bit write enables (spec 2.4).
     - Placed slack of the I-TLB input paths at SS (runs/).

2. Second review
================

A second review of the plan worked five more cases through it. Each case was then run
on the design as it stood, by a directed bench run that the case names. The cases are
listed below with the outcome.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 30 30 34

   * - No.
     - Failing case
     - Outcome and fix
     - Cover
   * - R19
     - An I-TLB walk outlives a redirect. If its late answer were taken as the
       restart's translation, the way-find would compare, or refill, the wrong page.
     - Held. Every accepted request gets one answer in order (interface 2.4), and the
       block drops the answers that it owes to flushed blocks before it uses one.
     - Bench ``test=tlb``, its walk part: walks of about 40 cycles, redirects to other
       pages and way restarts during them.
   * - R20
     - A block that traps never commits. If no update released its entry, every trap
       would leak one entry, and fetch would hang after 16.
     - Held once settled. A trap is a redirect naming the trapping slot, and its entry
       gets an update with no exit when the trap is taken (interface 2.3).
     - Bench ``test=branchless``, its trap part: 57 traps to handlers elsewhere (20 page
       faults, 20 access faults, 17 interrupts). With the trapped blocks' updates left
       out, the run stops making progress.
   * - R21
     - A core reset forgets an accepted miss. If the memory side kept it, its beats
       would fill the next line that misses.
     - Held. The memory side and the I-TLB must be reset with ``rst_n`` (interface 4.4).
       The bench fails on a beat that no request since the reset asked for.
     - Bench ``test=core_reset``: core reset between a miss request and its beats.
   * - R22
     - The AHB slave held its ready output low in reset, and lost an address phase taken
       in the two edges before its synchroniser released it. On a bus with several
       slaves that write ended OKAY and had no effect.
     - Failed, and fixed. The ready output is 1 in reset, and an address phase taken
       before the registers leave reset is held with its data phase extended (spec 4,
       interface 4.4).
     - Bench ``test=fabric_reset`` on a shared-bus model, with accesses at the first,
       second and third edge after the release. It failed on the design before the fix.
   * - R23
     - A refill write during a decode stall could destroy a block held only at the macro
       outputs.
     - Held. F1 to F4 never stall, so F2 takes the outputs at the edge after every read.
       The macro models return unknown data after a write and in a cycle without
       enable.
     - Bench ``test=miss``, its refill stall part: beats and tag writes during long
       decode stalls.

3. Changes after the review
===========================

The specification resolves three points differently from the plan. The first two have
the same outcome at the ports. They are listed below.

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Resolution
   * - Stalls behind F0
     - F1 to F4 never stall. A missing I-TLB answer restarts the block instead of
       holding the pipeline, so no late input reaches the loop macros' pins.
   * - First fetch after reset
     - Fetch waits for the first redirect, which gives the start address.
   * - AHB ready in reset
     - The slave's ready output is 1 in reset, not 0, and one flop that the raw fabric
       reset clears holds an address phase taken before the synchroniser releases the
       registers (R22).

This last change was reviewed in the same way, against the requirements and the plan,
and two more cases were found. They are listed below.

.. list-table:: Review of the change
   :header-rows: 1
   :widths: 6 30 30 34

   * - No.
     - Failing case
     - Fix
     - Cover
   * - R24
     - A FLUSH write cut off by the fabric reset toggled the flush request at the first
       edge inside the reset, because the port's ready is now 1 there. If the request
       crossed faster than the fall of ``fabric_running``, the core started a flush.
     - The flush request takes the end of the data phase from the registers, which are
       in reset at once (spec 4).
     - ``make check-ahb-reset``: the slave alone, with either crossing one cycle slower
       than the other, and FLUSH writes cut off by the reset at ten points. The old
       design started 10 flushes there, and the fix none. A simulation of the whole
       block without delays shows neither, since both crossings arrive in one cycle.
   * - R25
     - Only the 2 ns bound of the reset port limited the new flop's release. A release
       slower than one ``hclk`` period after the port could miss the first address
       phase.
     - The release from ``hresetn`` to every ``hclk`` register is bounded to 1.1 ns
       (spec 4).
     - Sign-off slack check, which times that bound at SS (runs/signoff-7.rst).

4. Review of the FTQ depth change
=================================

The change of the FTQ depth from 16 to 21 (specification, section 10.1) and the read
ports' entry 0 for identifiers from the depth up were reviewed against the requirements,
the specification and the interface, with cases worked cycle by cycle at depth 21. A
monitor inside the design (tests/ftq/ftq_monitor.sv) checked the pointers and contents in
every bench run at depths 12, 16, 21 and 24 and in 100 more random runs with late
updates, which were run for the review and are not part of the project's checks. The
cases that held are listed below.

.. list-table:: Cases that held at depth 21
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - Queue full with decode stalled
     - F0 issues only while the count and the block in F1 stay under 21, so the
       5-bit sum cannot overflow. In the branchless run the queue was full for 315
       cycles, 72 of them with decode stalled, and fetch resumed 57 times, each at the
       next update. No allocation was made while full, and no F3 write met an entry
       still held.
   * - Identifier wrap from 20 to 0
     - The distance is taken in 5 bits and the wraps cancel, for example
       (15 + 21 - 16) mod 32 = 20. The tail stayed at the head plus the count, modulo
       21, in every cycle of every run, with 36 to 498 tail wraps a run.
   * - Restore on the wrap
     - Redirects naming entries 20 and 0 with the allocated range across the wrap (3 to
       26 a run, nine with the queue full), and resteer, restart and stop restores from
       those entries, restored the tail and count correctly.
   * - Redirects within the six-cycle latency
     - Back-to-back redirects (15 to 29 a run, some across the wrap), redirects beside
       an update of an older entry and redirects during a pending restore all held. The
       redirect run's latency checker passes at depth 21.
   * - Read muxes on the redirect path, SS with the overlay
     - The worst setup path of signoff-9 runs from ``bru_redirect_valid`` to the
       registered restore identifier, at +64.7 ps against +71.5 ps at depth 16. The
       wrap arithmetic of ``distance()`` costs more than the wider read muxes. From
       ``head`` through ``distance()`` to the return stack the slack fell from 154.6 to
       81.8 ps, and through the head read mux to the BTB and counter registers from
       131.4 to 106.5 ps.
   * - Idle power with 800 more registers
     - Reasoned, then measured. Every FTQ entry register lies behind the tracking clock
       gate, which is off in the idle window, so the new registers add only leakage
       there and clock power at full load. The ratio was expected to fall slightly and
       read 10.55% on signoff-9, against 10.75% on signoff-8.

The findings are listed below. The case of R26 fails at depth 16 as well, so the change
did not cause it.

.. list-table:: Findings of the depth review
   :header-rows: 1
   :widths: 6 30 30 34

   * - No.
     - Failing case
     - Fix
     - Cover
   * - R26
     - A redirect naming entry k is taken at the same edge as the update that releases
       k, as the trap rule's "gets its update when the trap is taken" allowed. The
       restore one cycle later finds k released, so the tail and count are not
       restored, the younger entries stay allocated until a core reset, and every later
       update trains the predictors from another block's entry. A bench copy that sent
       the trap update at the redirect's edge failed with ``FTQ identifier 4 where 3
       follows`` at depths 16 and 21.
     - The interface now requires the update of an entry to be taken at a later edge
       than every redirect that names it, and the trap rule says so (interface 2.3 and
       4.3). The RTL is unchanged. Release 1.2 replaces this fix: the block now takes
       both at one edge (section 5).
     - A bench check of the ports fails a run on an update taken at the edge of a
       redirect naming its entry, or before it. It failed on bench copies that sent the
       trap update at the redirect's edge and one edge early (tb/README.rst, section
       4). The monitor (tests/ftq/ftq_monitor.sv) checks at every update that ``head``
       is the oldest held block.
   * - R27
     - A redirect naming an identifier from the depth up, with the held range across the
       wrap, is taken as allocated, and the block then hands out identifiers of 22 and
       more. The interface's "reads entry 0" was not the whole outcome.
     - The interface requires every redirect to name an entry that decode has taken and
       no update has released, and states that after a larger identifier the
       identifiers and restores are not specified until a core reset.
     - A bench check fails a run on a redirect that names an entry holding no block
       taken by decode. It failed on a bench copy that added the depth to one
       redirect's identifier.
   * - R28
     - The specification's table named a section 10.1 that did not exist, and section 10
       still argued for depth 16.
     - Section 10.1 derives the depth from the layouts of runs/size-1.rst, and section
       10.2 lists the placed cells of signoff-9.
     - The specification, sections 9.3 and 10.
   * - R29
     - Nothing pinned the default depth: the runs learn whatever depth is built, and the
       depth range check ran only 12 and 24. The bench also cannot see from the ports
       an update that trains from the wrong entry.
     - ``make check-bench-depths`` runs every run at the default, expecting the
       specification's 21, and at 12 and 24, each with the monitor inside the design.
     - The check failed when told to expect 20, and on an RTL copy whose queue allowed
       one entry too many (``allocation of entry 4 with the queue full``).

5. Review of the release 1.2 change
===================================

Release 1.2 lets a redirect and the update of the entry that it names be taken at one
edge (specification, sections 2.7 and 10.3; interface, sections 2.3, 4.3 and 5). The
change was reviewed against the requirements, the specification and the interface, with
cases worked cycle by cycle on the changed RTL at depth 21. Besides the project's bench
and depth check, the review ran a bench of the queue alone against a model of the
interface's rules (15 runs of 400,000 cycles at depths 12, 21 and 24), directed cases of
the queue, and a copy of the bench with a probe of the return stack, the history and
the queue after every pair. These were run for the review and are not part of the
project's checks. The cases that held are listed below.

.. list-table:: Cases that held in the release 1.2 review
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - Pair on the last entry with the queue full
     - With 21 entries held and the head at 20, the pair keeps head 20 and count 21 for
       one cycle, and the restore leaves head, tail and count at 0. The next block took
       identifier 0. The unit bench saw up to 1,287 full-queue pairs a run.
   * - Return stack and history restored from the entry
     - After 2,223 pairs in the full design (174 on a call slot, 1 on a return), the
       stack pointer and the restart history equalled the entry's, adjusted for the
       slot.
   * - Two redirects on consecutive edges, the update at the second
     - The first restore gives the count from the held head, and the second finds its
       entry held and empties the queue. Up to 15,305 such pairs a run passed.
   * - Update waiting on a busy write buffer at the redirect's edge
     - If the redirect waits for the update, both are taken at one edge (12 pairs at
       depth 21 in the bench). If the redirect is taken first, the update follows at a
       later edge, as in release 1.1, and the restore edge releases the entry.
   * - Core reset in the cycle after a pair, or one cycle later
     - ``release_held`` is cleared with the queue, both readies fall, and the ports
       were correct after the reset (6,507 resets after a pair in the unit bench, 6 in
       the bench copy). The queue monitor failed falsely here (R32).
   * - Update with a redirect naming a younger entry, and a redirect naming the head
       with no update
     - Neither holds the release, so both behave as in release 1.1.
   * - Restart, resteer or stop pending at the pair's edge
     - The restore of the redirect has the first priority one cycle later, and the
       redirect cancels the others. Up to 9,527 a run passed.
   * - The count one too high in the cycle after a pair
     - Nothing reads it, since fetch cannot issue in the cycle after a redirect
       (2,226 pairs with no issue in that cycle).
   * - Timing at the ports
     - Met, with half the margin. In signoff-10 the paths through the compare and the
       held release end on ``count`` with +33.3 ps at SS, and paths from the same
       ports that the ECO did not change lost time too: the worst, from
       ``bru_redirect_valid`` to the address check, has +31.1 ps against +64.7 ps in
       release 1.1 (runs/signoff-10.rst).

The findings are listed below. None is serious.

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R30
     - minor
     - An update of entry 0 at E1 and a redirect naming entry 0 at E2, which the
       interface forbids: the restore finds the entry released, the next block gets
       identifier 5 instead of 1, and the next update trains from entry 1. Version 1.2
       of the interface stated no outcome for this case.
     - The interface states the outcome (section 2.3).
     - The branch unit agent's order check fails a run on such a sequence
       (tb/README.rst, section 4).
   * - R31
     - minor
     - Finding R26 still described the fix of release 1.1 and its cover.
     - R26 now points to this section.
     - This document.
   * - R32
     - minor
     - The queue monitor kept its pair state through a core reset, and reported false
       errors after a reset in the cycle after a pair.
     - The monitor clears the state in reset.
     - The same_edge part resets the core right after pairs (tb/README.rst, section 9).


6. Review of the 950 MHz grade
==============================

The grade (specification, section 11) was reviewed against the requirements,
the specification and the grade's limits before its first layout. The review
recomputed the budgets and the shares from the kit's Liberty files and worked
the loop, each port path, hold at FF, the SLVT share, idle power, the drop and
the clock tree through as cases. It ran nothing else. The shares, the port
budgets and their rounding, the loop's arithmetic, the estimates of section
11.3, the refill path's window at FF, the outline and the throughput of 7.605
instructions per ns held.

The findings are listed below.

.. list-table:: Findings of the 950 MHz grade review
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R33
     - serious
     - The FTQ class had to gain 97 ps. A swap from LVT to SLVT gains about 7 ps a
       cell at SS, so eight cells a path, as the plan assumed, give 57 to 64 ps.
       Nothing showed that SLVT could close the class.
     - The grade's setup repair takes SLVT on failing paths, and a trial at
       placement was run before routing.
     - Run grade-1: the FTQ class went from -75.4 to +127.3 ps at placement, and
       signed off at +68.2 ps.
   * - R34
     - serious
     - The macros have a typical view only, slowed by 15% at SS. A macro that
       slowed like the kit's cells (1.26 to 1.39 times) and took the 10% derate
       would need 302 to 321 ps to its output, not 251, and the loop's estimated
       margin of section 11.3 (+66 ps, +24 ps to the data macros) would vanish.
       Sign-off reads the same views and cannot see it.
     - Section 11.2 states the loop figures as estimates on the macro model. The
       grade's records give the loop's slack against the 70 ps of model error.
     - Runs grade-1 and grade-2 list the loop's slack at SS: +111 ps to the data
       macros and +152 ps to the NLP macros in signoff-11.
   * - R35
     - minor
     - With 7 to 13 cells a path the SLVT count would be 4,900 to 9,800, 10 to
       21% of the cells, not 6 to 12%.
     - Section 11.4 restates the estimate.
     - ``make grade-checks`` (SLVT share): 6.61% in grade-1.
   * - R36
     - minor
     - SLVT cells and flops are 3 to 14 ps faster at FF. A scan link launched by
       an SLVT flop, or a short path to a macro's 50 ps hold, needs more hold
       buffers, and the channels hold about five a pin.
     - Hold repair follows every setup repair, and repair keeps SLVT out of hold
       buffers. ``scripts/macro_hold_buffers.tcl`` counts the hold buffers ahead
       of each macro pin.
     - Signoff-11: hold +9.7 ps at FF. Grade-1: at most five hold buffers at one
       macro pin, 163 of 1,794 pins with any.
   * - R37
     - minor
     - The macro power is 8 x 4.5 + 12 x 1.7 = 56.4 mW, not 56.3. The drop's
       margin to 2% is 0.15 points, and the plan named no change of the grid.
     - Section 11.4 gives 56.4 mW, reads the drop on the first routed layout and
       names the change (closer M5 and M6 straps over the data array).
     - Run grade-1, sign-off of power and drop: 1.83%.
   * - R38
     - minor
     - Insertion delay of 315 ps at SS in release 1.2 leaves 10 ps under the 325
       ps that the reserve allows, and the tree has moved by 19 ps between
       layouts.
     - The insertion check holds the tree to 325 ps, 350 ps less the reserve.
     - Grade-1 read 329.4 ps and failed it. Run grade-2 rebuilt the tree.
   * - R39
     - minor
     - The F3 row took the flop's clock to output without the derate (811 ps, not
       819), and the port rows left out the capture register's setup. Section
       9.1 had the same rows.
     - Both tables are corrected.
     - The specification, sections 9.1 and 11.2.
   * - R40
     - minor
     - Section 11.3 listed no reverse-direction port classes, and left the I-TLB
       response (+3 ps, under the 15 ps repair margin) off the repair list.
     - Section 11.3 adds both.
     - Run grade-1 gives each class's slack: I-TLB input +63.5 ps in signoff-11.
   * - R41
     - minor
     - The synchronisers into ``clk`` lose 124 ps of resolution time, and no MTBF
       is stated at either clock.
     - None. The kit gives no resolution time constant, so section 11.2 states
       the lost time and no MTBF.
     - None.
   * - R42
     - minor
     - The interface still gave ``clk`` at 850 MHz, and the specification gave
       the I-TLB response about 550 ps.
     - Both name the grade's figures.
     - The interface, sections 2.1 and 5; the specification, sections 2.4 and 4.


7. Review of the base with spare cells
======================================

The base with spare cells (specification, section 12) was reviewed against the
requirements, sections 9 to 11 of the specification and the spare part of the
layout scripts (``flow/spares.tcl``, the end of ``flow/settings.tcl``) before its
first layout. Cell counts, the cluster cover, the keep-outs and the room at the
decode edge were computed on the routed DEF of release 1.2 (same outline and
macro places) and the placed DEF of release 1.1, the clock cost from the kit's
Liberty files, and one small equivalence case with spare cells was run. The cluster
size (8.4 um of row, 2.27 um2 with its tie), the added utilization (50 clusters,
114 um2, 0.28 points of the core), the tie's load (47 inputs, about 25 fF against
its 46 fF limit) and the plan's arithmetic of clock power held.

The findings are listed below.

.. list-table:: Findings of the review of the base with spare cells
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R43
     - serious
     - The clock pin of the kit's flop is declared with USE CLOCK, so the
       script's test for signal inputs skips it and the branch that connects
       ``CLK`` never runs. Every spare flop is left with a floating clock pin,
       the tree never sees it, and section 12.4 describes clocking that the
       script does not build.
     - Connect the clock pin by name ahead of the signal test. Or tie it to
       the cluster's tie net on purpose and let the change that uses the flop
       connect it to the nearest leaf, which costs no clock power (R49).
       Section 12.4 states the choice.
     - Trial c of run spare-1 showed the open pins. The script then put the
       clock pins on ``clk``, and signoff-13 measured the cost (insertion
       329.5 ps, idle ratio 12.64%), so the clock pins are now tied with the
       other inputs (section 12.4). The floorplan check fails a spare input
       off its tie, and was seen to.
   * - R44
     - serious
     - The script sizes the clusters to 2.1% of the logic at global placement.
       Release 1.1 had 33,807 logic cells there and 49,671 when routed, 47%
       more, not 6%. The script then makes 36 clusters (720 spares), 1.45% of
       release 1.2's 49,779 placed logic cells, under the 1.5% floor.
     - Size the count on the routed estimate: 50 clusters for about 50,000
       cells, or 3.0% of the count at global placement. The floor of 1.5% is
       checked on the routed layout, with taps, fill, decap, macros and the
       spares themselves left out of the count.
     - The script scales the count at global placement by 1.47. The final
       layout holds 1,040 spares, 2.15% of its 48,336 logic cells as routed
       (run spare-2). The floorplan check fails below 1.5%, and was seen to
       at 0.76%.
   * - R45
     - serious
     - The script grows every macro by 5.4 um on all four sides. That closes
       the 10.8 um channels between facing data macros and the 6.48 um gap
       between the data rows, and 24,727 of the 49,779 logic cells lie inside
       the keep-out. 11,807 cells lie more than 25 um from any legal cluster
       place, the worst 69.0 um, at (109.5, 72.0) in the channel between data
       ways 2 and 3. The cover loop then stops on its own error. With the hold
       room kept on the pin edges alone, 1,080 cells still lie over 25 um, the
       worst 44.8 um at (109.5, 141.6).
     - Keep only the halos hard. Where nothing else covers a cell, a cluster
       may stand in a channel's hold room, as the band allows at the decode
       edge. One cluster takes 2.5 um2 of a channel's 726 um2 of hold room
       (0.3%). Section 12.3 states where the rule wins over the keep-out.
     - Runs spare-1 and spare-2: halos hard, hold room hard except in
       channels too narrow for a cluster, clusters fixed on legal sites
       before repair, and hold strips at 40% in the base's global placement.
       The floorplan check's hold room item passes on the final placement
       (tightest 1.6 times the need), and failed on trials h, i and j at a
       tag macro.
   * - R46
     - serious
     - A k-means of 50 centres, even free of every keep-out, leaves 148 cells
       over 25 um, the worst 63.5 um. They are repair buffers in the sparse
       north-west, such as one at (17.7, 187.5). At 60 centres 35 cells remain
       over 25 um, and at 70 the worst is 42.5 um. The 7 by 7 squares of
       29.7 um cover 43,222 um2, more than the core. The script covers only
       the cells present at global placement, about 16,000 fewer than at
       the end. With only the halos kept, a farthest-cell cover needs 45
       clusters and a greedy set cover 39. K-means from 36 and 50 centres with
       cover added took 54 and 63.
     - The count is the larger of the share (R44) and the cover. The cover is
       checked again on the legalized spares and on the routed layout, on
       every logic cell, to the farthest cell of its cluster. Section 12.3
       drops the grid argument.
     - The script covers every row point outside the halos (about 60
       clusters, 65 placed). The floorplan check measures every logic cell
       to the farthest cell of a complete cluster (worst 22.0 um placed, 22.3
       um routed), and the spare list check holds every spare in place to
       the routed layout.
   * - R47
     - minor
     - The checks that section 12.5 names were still being written during the
       review. The floorplan check had gained its spare option and left spare
       flops out of the plain-flop rule, but ``spare.mk`` calls a
       ``check-spares`` target that no make file defines, so ``spare-checks``
       stops there, and the hand-off does not yet write the spare list. None
       of these checks has been seen to fail on a bad input.
     - Define ``check-spares`` on the spare list of the placement and of the
       routed layout, and write the list with the hand-off views. Each check is
       run once on a DEF with a spare removed, moved or resized, and fails.
     - ``make check-spares`` and the hand-off's spare list exist. Each check
       was seen to fail on a DEF with a spare missing, moved by 30 um,
       resized, rewired or too few (runs/spare-1.rst, section 4).
   * - R48
     - minor
     - The netlist's flop is ``SDFHx1`` LVT (8,229 of 8,311 registers), and no
       ``DFFHQNx1`` is left after the scan swap. ``INVx1`` is the third most
       used cell after ``SDFHx1`` and ``BUFx2``, and ``AO32x1`` the fifth.
       ``NAND2x1`` (237 cells, 32nd) and ``OAI21x1`` (270, 29th) are in the
       mix, and ``OA332x1`` (738), ``OA22x2`` (446), ``AO221x1`` (377) and
       ``XOR2x2`` (323) are not.
     - Section 12.3 states the ranks from the netlist. The mix takes ``XOR2x2``
       in place of one ``NAND2x1`` and names why it keeps the others. The
       plain flop stays only with the reason that a used spare is not in a
       chain.
     - The specification, section 12.3, and the spare mix of the floorplan check.
   * - R49
     - minor
     - Clocked spare flops join the free branch, whose sinks grow from 533 to
       605 (36 clusters) or 633 (50 clusters), spread over the whole core,
       although section 8 keeps that branch short. The kit gives 0.49 fF of
       clock pin and about 0.5 to 0.8 fJ an edge. At the plan's 5 uW a flop,
       100 flops add 0.5 mW and raise the idle ratio from 10.57% to 10.95%.
       The figure holds, but the cost buys nothing until a change uses a flop.
     - Tie the spare clock pins (R43), or keep the plan's choice and read the
       free branch's buffers and the idle ratio on the layout.
     - Signoff-13 measured 12.64% against 10.57% with the flops clocked,
       four times the estimate, and an insertion delay over the reserve. The
       flops' clock pins are now tied (R43).
   * - R50
     - minor
     - Spare flops are registers that the synthesized netlist and the RTL lack.
       The project's own equivalence job (mode replace, registers free) passed
       a small case with a clocked and an unclocked spare flop and a spare
       NAND2 with tied inputs. The sign-off's checks compare register by
       register with each register's clock, and were not tried with spares.
     - None until the trial. If the sign-off lists the spares as unproved,
       the row and its reason go into the pending list.
     - ``make BASE=spare equiv-place`` proved the placed netlist with spares
       equal to the RTL, and the equivalence, gate simulation and four-state
       checks of signoff-13 to signoff-15 passed with spares in. CI runs the
       first on every placement.
   * - R51
     - minor
     - Spare flops have no reset. With the data pin tied they hold 0 after one
       clock edge, or stay unknown with a floating clock, so the four-state
       check sees nothing, since every spare output is open. A change that
       uses a spare flop for a register with a reset must take the reset from
       a spare gate, and the plan does not say so.
     - Section 12.4 states that a used spare flop takes its reset through a
       spare gate of its cluster, and that the change reruns the four-state
       check.
     - Section 12.4 states it. The four-state check passed on the layouts of
       signoff-13 and signoff-15.
   * - R52
     - minor
     - Every spare flop is on ``clk``. A change in the AHB slave (north band,
       34 ungated ``hclk`` registers) needs an ``hclk`` flop, and the plan
       does not say how one is clocked.
     - Section 12.4 states that such a flop takes the nearest ``hclk`` leaf
       in metal, as a ``clk`` flop takes a ``clk`` leaf.
     - The specification, section 12.5.
   * - R53
     - minor
     - The script drops each cluster on the global placement and leaves it
       PLACED through repair. Legalization then moves its cells among the
       logic, and nothing checks the cluster's span or the distance after it.
       The row snap can also shift a footprint by one row into a keep-out.
     - Check every cluster's span and the distance rule after
       ``detailed_placement``, before ``fix_spares``.
     - The floorplan check measures the distance to the farthest cell of
       each cluster as placed, on every placement in CI. Legalization spread
       clusters up to 4.8 by 2.4 um (run spare-1), so clusters are now laid
       out on legal sites and fixed before repair (run spare-2), and the
       worst distance on the routed layout is 22.3 um.

8. Review of the metal-only change of release 1.5
=================================================

Two faults of the released RTL were found by reading it against the interface after
release 1.4, and are fixed in release 1.5 on the base's routed layout by a metal-only
change (specification, section 13). Their rows come first. The patch plan was then
reviewed against the requirements, sections 2 and 12 to 13 of the specification, the
interface, the changed RTL, the hand patch and the stage scripts, before the layout
that is released. The review worked the RTL fix through the redirect, resteer, restart,
reset and flush cases in and after the miss cycle and the owed count at 13 to 15; it
checked the changed logic in the base and patched netlists on 4,096 random vectors
with registers matched by name (a check, not a proof), queried the timing of both
final databases with the flow's settings, and ran the directed tests on the routed
netlists of the change and of the base. It ran no sign-off.

The findings are listed below.

.. list-table:: Findings of the review of the metal-only change
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R54
     - serious
     - Line A and line B are absent, their pages in the I-TLB. A redirect to A
       is taken at E0, A's way-find misses in the cycle from E1 to E2, and a
       redirect to B is taken at E2. B waits for A's refill, which returns a
       beat error. Decode then gets ``dec_pc`` = B with ``dec_access_fault``
       and no valid slot, fetch stops, and B's line is never requested.
       ``refill_owed`` was set from the delayed ``refill_start``, so the drop
       in the miss cycle was lost. A resteer whose way-find misses while its
       block's F4 way restart takes effect reaches the same state.
     - ``refill_owed`` is set from ``miss_start``, with the drop first
       (``metal/next_select.sv``). On the layout, a spare AO22 takes the new
       next state (specification, section 13.3).
     - ``tests/redirect_miss`` (``+seed=1``, ``+part=resteer +seed=2``)
       stops at the false fault on release 1.4's RTL and on the base's routed
       netlist, and passes on the changed RTL and on the change's routed
       netlist (tb/README.rst, section 10). The sign-off plants the old line
       as a fault.
   * - R55
     - minor
     - A walk is outstanding, ``itlb_req_ready`` stays 1, and 17 redirects on
       consecutive edges each cancel the way-find whose request was just
       taken. The owed count passes 15 and wraps to 0, later responses are
       paired with the wrong request, and a block is fetched with another
       page's PPN.
     - The request port closes when the next count reaches 14
       (``metal/icache.sv``). On the layout, one input of an AND4 is moved
       to another input's net.
     - ``tests/itlb_owed`` (``+seed=1``, ``+seed=2``) fetches a word of the
       wrong frame on release 1.4's RTL and on the base's netlist, and passes
       on the changed RTL and netlist. The sign-off plants the old line as a
       fault.
   * - R56
     - serious
     - The directed tests were neither committed, nor included in the
       Makefile, nor listed in the change's sign-off configuration, so a
       clean checkout failed ``make metal-checks`` and the sign-off ran only
       the random bench, which never reaches either fault. Reverting either
       changed line would have passed.
     - Tests and ``directed.mk`` committed and included. The sign-off
       configuration lists the four runs as extra benches, and two faults
       put release 1.4's lines back and must make ``make directed-check``
       fail.
     - ``make directed-check`` and ``directed-release-check`` in CI, the
       sign-off's faults check, and ``make directed-netlist-check`` in the
       change's own checks.
   * - R57
     - minor
     - Interface section 2.4 said that the request stays low once the count,
       with every request accepted up to two cycles before, reaches 14. With
       13 owed and one more request cancelled in FIND_COMPARE, 14 requests of
       two or more cycles before are owed while ``owed_ok`` is still 1, so a
       test written from that text fails on correct RTL.
     - Section 2.4 now states the bound that the ports show: never more than
       15 responses outstanding, and the request may stay low while 14 or
       more are owed.
     - ``tests/itlb_owed`` checks the pairing of every response, not a count.
   * - R58
     - minor
     - The change's database was read back from its DEF, which carries no
       dont_touch and no placement status. The handed-off database lost them
       on 1,106 spare and tie cells, 972 nets and 8,755 locked cells, so a
       later repair could have taken the spares.
     - The patch writes both for every cell and net, and the change's
       database restores them.
     - Own check ``check-held-flags`` compares the change's database with the
       base's, and was seen failing on a database read from the DEF alone
       (20,694 lines differed).
   * - R59
     - minor
     - The plan said M2 to M5 and the frozen list held M6 to M9, while the
       route script was moved to M2 to M4. A build from the first script
       changed M5 and V4.
     - The layout is rebuilt with the changed nets on M2 to M4. The frozen
       list holds every layer from V4 up, and the specification says so.
     - The sign-off's frozen check on layers V4 to Pad, and the hand-off's
       mask comparison, which must show no change above V3.
   * - R60
     - minor
     - Besides the AO221 named in the plan, the AND3 ``_51521_`` and the AND2
       ``_51522_`` now drive only the AO221's inputs, so three cells are left
       without a load.
     - Named in section 13.3. They stay, since removing them would change
       base masks.
     - The sign-off's structure and power checks.
   * - R61
     - minor
     - A flush taken in the miss cycle or in the ``refill_start`` cycle is not
       recorded by ``refill_flushed``. When the line's beats come so late
       that its tag write follows the sweep's second pass over its set, the
       line stays valid, and a block issued after the sweep hits instead of
       missing, against section 2.9. No stale instruction results, since the
       line was requested after the flush was taken.
     - No change of the RTL in this release, since it needs base masks or a
       spare flop and no instruction is wrong. Section 2.9 and the interface
       (section 4.3) state the case.
     - None. No test puts a flush in that window.
   * - R62
     - minor
     - The interface had no row for a redirect, resteer or way restart in the
       cycle of a way-find miss, while the version table said that release
       1.5 behaves as section 4.3 states there.
     - Row added to section 4.3.
     - The cases at E2 of ``tests/redirect_miss``.
   * - R63
     - minor
     - No test puts a core reset, a fabric reset or a flush inside the window
       of either fault, and both tests keep the I-TLB always ready and decode
       never stalled. No fault is expected from reading the RTL and netlist.
     - None in this release.
     - Not covered. Listed among the weak points of *Hairstreak IFU: release
       history*, section 12.
   * - R64
     - minor
     - No run record held the rejected first patch (+24.5 ps), the rejected
       route on M2 to M5, or the flow's figures of the change.
     - ``runs/metal-1.rst`` holds them, with a before-and-after table and the
       mask list.
     - The run record.

The RTL was also read for the same two patterns in every other file of
``metal/files.f``: 43 sites were judged safe, each for a reason that the RTL or the
interface gives, besides R54, R55 and R61. The review found that a resteer's way-find
whose tag misses restarts in the next cycle and drops the way-find in its miss cycle,
a second way to reach R54 without a redirect, which the same fix covers.

9. Review of the grade's functional ECO
=======================================

The plan of the grade's ECO (specification, section 14) was given with the requirements
to a reviewer who had no part in it, to break it with concrete cases. The review read
the plan, the stage scripts, the patch scripts, the sign-off configuration and its
locked limits, and walked the fan-in cones of the grade's routed netlist. It ran no
layout, proof or sign-off, so its slack figures were estimates. Rows R65 to R75 are its
findings, and R76 and R77 were found while the change was built. Since release 1.6,
``tests/flush_miss`` covers R61 and ``tests/fault_reset`` covers the resets and flushes
of R63 (tb/README.rst, section 11).

.. list-table:: Findings of the review of the grade's ECO
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R65
     - serious
     - The start check compared the routed DEF's sha256 with its first eight digits,
       the only part that the run records held, so the stage stopped on the right DEF.
     - The full sha256, taken from the rebuilt grade, whose first eight digits equal
       those of release-1.3's record.
     - ``make grade-eco-start-check`` passes on the rebuilt grade, and was seen failing
       on a copy of its DEF with one byte changed.
   * - R66
     - serious
     - The register names hold ``$``, and reached the shell unquoted, so the scope
       check received ``u_next_select.refill_owed`` and failed on every run.
     - Each name is quoted in ``grade_eco.mk``.
     - The scope report lists both full names, and the check was seen failing with one
       of them left out.
   * - R67
     - serious
     - The support of ``refill_owed``'s cone has 686 variables in the grade. The
       computed patch's corner patterns (up to three flips) would take about 47
       million bits a net, some 310 GB, and its deep check (up to five flips) far
       more, so the method of release 1.2 cannot finish.
     - The patch script's patterns keep to a budget, which takes one and two flips
       here and leaves release 1.2's patch as it was. It then ran and failed in six
       attempts on wrong start matches, so the patch is written by hand and checked by
       ``scripts/hand_patch.py`` (section 14.3).
     - The stage's patch report. The hand patch check was seen failing on a patch that
       moves the wrong AND4 input and on one that leaves the AO32 in place.
   * - R68
     - serious
     - The new path runs from the I-TLB response through the tag match, the RVT AND4
       of ``miss_start`` and 31 um of wire to ``refill_owed``. The plan gave it no
       budget, and a first hand patch through that AND4 kept +7.6 ps of setup in the
       flow's timing, with the flow's repair margin of 15 ps leaving it there.
     - The budget is derived in section 14.6. An SLVT AND2 of drive 4 takes the tag
       match itself, an SLVT OAI21 takes the removed AO32's site, and the ECO repairs
       its changed paths to 45 ps with SLVT allowed.
     - ``refill_owed`` keeps +42.6 ps in the flow's timing. The sign-off's setup at SS
       (runs/grade-eco-1.rst).
   * - R69
     - minor
     - Routing the changed nets on M2 to M5 would take a start net whose only load
       changes off its 27.6 um of M7. Clock leaves run on M2 to M5 as well, so the
       layer limit kept no clock away.
     - The changed nets take M2 to M7, since every clock wire is held in the routing
       session. The splice fails on a net routed outside M1 to M7.
     - The wiring report lists each changed net's layers before and after. The splice
       was seen failing with M1 to M3 allowed. The own clock tree check.
   * - R70
     - minor
     - The flow's fast corner reads the overlay's late derate on every cell and one RC
       rule for both corners, where the sign-off reads early and late derates and the
       minimum RC at FF. Repair to 10 ps gave the grade +9.0 ps at sign-off, little
       above the +8 ps aim.
     - Hold is judged by the sign-off at FF with the overlay. No path of the patch
       comes near it in the flow's timing (37.9 ps and more at the changed endpoints).
     - The sign-off's hold at FF, and each changed endpoint's hold in the run record.
   * - R71
     - minor
     - A failed proof stops the stage, but its counterexample is not fed back, and the
       patch is proved before routing only.
     - The hand patch is mended by hand from the counterexample. The held route
       changes no cell, and the sign-off proves the final netlist against the changed
       synthesis.
     - ``make grade-eco-equiv`` and the sign-off's equivalence check.
   * - R72
     - minor
     - Section 14.2 said that the scope check stops on an endpoint in one netlist
       alone, while it stops only on one that the changed synthesis alone has.
     - Section 14.2 states what the check does.
     - None needed.
   * - R73
     - minor
     - "No start cell is resized" was only counted. Port nets carry dont_touch from the
       tree stage, so a changed port net could not be buffered.
     - A resized start cell is an error when every start cell is held. The patch
       changes no port net.
     - The patch report (0 resized), and the sign-off's frozen check.
   * - R74
     - minor
     - The held route wrote no router report and never failed on a violation. Nothing
       keeps new cells out of the hold-buffer room before the macros' pins.
     - The route writes its violations and fails on any. The hold-buffer room is left
       as it is, and the new cells stand by ``refill_owed``'s flop and by the tag
       match's gates.
     - The route's report (no violation). The hold-buffer room is not checked, and the
       weak points of *Hairstreak IFU: release history*, section 13, list it.
   * - R75
     - minor
     - The change's database is read from the spliced DEF, as the metal change's is,
       but no own check compared its flags (R58).
     - ``make grade-eco-checks`` compares every cell's placement status and dont_touch
       and every net's dont_touch with the patched database.
     - Own check ``held_flags``.
   * - R76
     - minor
     - On the routed grade the legalizer found no free site within 12 rows of
       ``refill_owed``'s flop, since a site must also be free of other nets' wires, and
       moved a new gate 25 um.
     - A patch may give a new cell the site of a start cell that it removes, and the
       OAI21 takes the AO32's.
     - The patch report's largest move (14.6 um, the AND2 near the tag match).
   * - R77
     - minor
     - The locked list of open items held one row, ``*``, under which any failing item
       could stand open without its name or figure.
     - The project's list drops it, as the lock allows, since no item fails under it.
       The list of open items is now ``tb/pending``, and it is empty.
     - The lock comparison, and the release bars with nothing open.

10. Review of the derivative with 256x256 data macros
=====================================================

The plan of the derivative (specification, section 15) was given with the requirements
to a reviewer who had no part in it. The review read only the requirements and the
specification, and took its figures from the kit's LEF, Liberty and track files. It ran
no layout, and it assumed the base's data macro places from sections 6 and 15, since
the specification does not list them. Rows R78 to R85 are its findings, R86 and R87
were found at the placement trial (runs/wide-1.rst), and R88 and R89 in the layouts
(runs/wide-2.rst).

.. list-table:: Findings of the review of the derivative
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R78
     - serious
     - A pin edge of a 256x256 macro carries 266 inputs on the 4.32 um hold strip that
       carried 138 on a 256x128 macro, about 189 um2 either way. At the base's measured
       0.36 um2 of hold buffers an input, the buffers need 97 um2, and the strip at 40%
       leaves 113 um2, so the plan's five buffers an input cannot fit in the strip.
     - The channel's middle is held to 20% through global placement as well, so an
       edge's room reaches half the channel (9.72 um). The floorplan check counts the
       free rows within that depth.
     - The floorplan check on the derivative's placement (tightest edge 1.6 times over,
       at a BTB macro), and hold at FF in the sign-off.
   * - R79
     - serious
     - The requirements fix the data array at 8 x 256x128 and 20 macros, and name 14
       loop macros. The plan changed these without saying so.
     - Specification section 15.1 lists each changed item: the data macros, the macro
       count, the loop macros and the data macro's drop estimate.
     - The floorplan check with 16 macros and 10 loop macros, which fails with the
       block's counts.
   * - R80
     - moderate
     - The plan put the F2 block register between the channel and the decode band,
       where the western column leaves only the row gap's 144 um2 of rows, and did not
       say how the 256-bit block reaches the decode band.
     - The F2 register stands in the channel, and the block runs west through the row
       gap on M2 and M4 and over the western macros on M6, which the macros leave free.
     - The placed means (F2 register at x 83 um, F3 and F4 registers and queue at x 38
       to 43 um) and the crossing counts of runs/wide-1.rst.
   * - R81
     - moderate
     - Read literally, the requirements count a 256x256 macro as 1.5 mW for the drop,
       24 mW for the macros in all, which would understate them.
     - Section 15.1 states that the derivative's limits count 8 mW for each, and the
       sign-off's drop check takes the macro power from those limits.
     - The sign-off's ``ir`` check.
   * - R82
     - minor
     - The budget from the data macros to the F2 register took 20 ps of skew and no
       derate on the unshared clock branches, though the macros and the register stand
       below different root gates: 725 ps, not 763 ps.
     - Section 15.7 gives 725 ps.
     - The worst path from the data macros in runs/wide-1.rst (+596 ps on global
       routes).
   * - R83
     - minor
     - The farthest loop pin is way 2's ``ce_in``, about 120 um from the loop centre,
       not 115 um.
     - Sections 15.4 and 15.7 give 121 um, with the wider row gap of R88.
     - The floorplan check's loop reach (121.1 um from the select gate).
   * - R84
     - minor
     - The macro grid's VDD straps over a 256x256 macro number seven, not eight, so a
       strap carries 1.14 mW against 1.0 mW over a 256x128 macro, and the channel's
       "four strap pitches" named the core's 5.4 um pitch, not the macro grid's.
     - Section 15.5 counts the straps from the grid's DEF and scales the base's drop to
       1.8% at most. Section 15.3 names the core's pitch.
     - The sign-off's ``ir`` check.
   * - R85
     - minor
     - Two citations pointed at sections that do not hold the figure, and one cluster
       in the channel cannot cover its 175 um.
     - Sections 15.3 and 15.6 cite the block's floorplan and say that the cover places
       several clusters along the channel.
     - The floorplan check's spare reach (worst 22.5 um).
   * - R86
     - serious
     - With the channel's middle free, the return stack's registers took it, away from
       the FTQ, and the predictor paths failed by 43.4 ps on global routes (wide-1a).
     - The same hold of the middle to 20% (R78).
     - Wide-1b, +80.9 ps in that class on global routes.
   * - R87
     - minor
     - Wide-1b's refill input class is 70.8 ps below the base's at placement, more
       than 5% of the period.
     - None in the floorplan: the worst path shares the beat register's enable tree in
       the derivative's netlist, and the pin, the beat register and the endpoint stand
       where the base has them.
     - The routed layout's slack in that class and the sign-off.
   * - R88
     - serious
     - On the block's 6.48 um gap between the data rows, the first layout's incremental
       route after hold repair left 1,488 gcells of overflow where the gap runs on
       through the western NLP column, setup fell from +31.5 to -13.3 ps, and the
       sign-off failed on one net of 23.9 fF between cells 19.4 um apart (109 ps of
       slew against 100 ps).
     - The gap is 8.64 um in the derivative (section 15.4).
     - Wide-2c: 290 gcells of overflow, +67.1 ps routed with no slew miss, and the
       sign-off's electrical check.
   * - R89
     - serious
     - The plan took the derivative's LEF to equal release 1.5's by checksum. The
       abstract's VDD and VSS pins carry the block's whole grid, and its rails and
       macro straps on M1 to M7 follow the macros, so 23 layer groups of supply shapes
       differ, while the size, the obstructions, the 909 signal pins and the M8 and M9
       shapes are equal.
     - None can make the files equal with other macros. The target stays open in
       tb/pending, and an own check holds every other part of the LEF to release
       1.5's (specification, section 15.1).
     - ``make wide-lef-check``, seen failing on a moved pin, a changed size, a changed
       M9 shape and a missing file.

11. Review of the derivative on a tall outline
==============================================

The plan of the derivative (specification, section 16) was given with the requirements
to a reviewer who had no part in it. The review read only the requirements and the
specification, recomputed its figures, and ran no layout. Rows R90 to R98 are its
findings, R99 was found at the placement trial (runs/tall-1.rst), and R100 in the
routed layouts (runs/tall-2.rst).

.. list-table:: Findings of the review of the tall derivative
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R90
     - serious
     - The plan held the drop to the base's 1.59% because no point of the rows would
       lie farther from a feed point than in the block. Laid from the core's corner, the
       lattice leaves the top and east edges of the taller core up to 46.1 um from a
       point of one net, against 27.9 um in the block, over the upper data row and the
       western NLP pair.
     - The feed points are centred on the core, which leaves 34.6 um at worst, and the
       drop is measured rather than taken from the base (section 16.6).
     - The placement stage's early estimate on each placement and the sign-off's drop
       check on the routed layout (runs/tall-2.rst).
   * - R91
     - serious
     - The base's tree was 1.7 ps inside the 325 ps that the reserve allows, and the
       farthest sink moves from 279 um to 330 um from the root gates, so one stage more
       would take the tree over the 350 ps cap.
     - The first tree takes the 950 MHz grade's 41 ps upper slew and its branch taps
       for the macros (section 16.7), and the trial reads the tree stage of both
       floorplans.
     - Tree stage of tall-1a 314.2 ps and tall-1b 341.8 ps against the base's 327.1 ps
       in the same report (runs/tall-1.rst), and the insertion check on the routed
       layout.
   * - R92
     - serious
     - The budget table took the base's figures from the placement trial of the
       256x256 derivative without saying that its column Base is release 1.4's layout,
       so the reviewer read them as the derivative's.
     - Section 16.8 names release 1.4's layout as the source. The figures were
       release 1.4's, so no estimate changed.
     - runs/tall-1.rst reads both from the same scripts.
   * - R93
     - serious
     - The trial's rule changed the floorplan only for a class more than 59 ps below
       the base's, which would pass the I-TLB input at -19.8 ps and next select at
       -15.5 ps on global routes.
     - Every class must also be at or above 0 ps on global routes (section 16.8).
     - runs/tall-1.rst: every class of tall-1a at or above +61.3 ps; tall-1b fails it
       (FTQ -7.5 ps).
   * - R94
     - minor
     - With the array hanging from the north edge, the decode pins (37 to 124 um) lie
       39 to 55 um lower against the array than in the block, the counters lie west of
       the ``bru_`` pins and not under them, and the north pins span 2 to 161 um while
       the control logic is in the north-west.
     - The statements are corrected. The trial kept the proportional move, since its
       decode classes were within 5% of the base or above it, but the routed layouts
       then failed the Liberty check on ``dec_ready`` (R100), and the decode pins now
       move north so that their middle stands level with the array's (section 16.3).
     - runs/tall-1.rst: decode ready +345.3 ps and decode output +319.1 ps on global
       routes against +339.2 and +235.8 ps; runs/tall-2.rst for the moved pins.
   * - R95
     - minor
     - The counter channel was said to carry the fewest pins for its length, but the
       loop channel carries 3.26 pins a um against its 3.57.
     - Reworded (section 16.5).
     - None needed.
   * - R96
     - minor
     - The upper data row stood 6.44 um below the core edge, not 6.48 um, the tags 0.53
       um below the NLP column, and no macro stood on the row grid.
     - The array's north edge is snapped down to a row boundary, and the figures are
       those of the final floorplan (section 16.4).
     - The floorplan report of the routed layout.
   * - R97
     - minor
     - The table had no class for the BTB and counter addresses, which leave the
       position registers at the loop centre for macros 151 to 189 um away, farther
       than any loop pin.
     - The class (other macro inputs) is in the table and in the trial.
     - runs/tall-1.rst: +203.9 ps on global routes against the base's +280.9 ps, with
       its cause in the floorplan and the alternative worse elsewhere.
   * - R98
     - minor
     - ``clk`` moves from its proportional place (123.1 um) to the loop centre (140.6
       um), past the proportional place of the next scan port (139.2 um).
     - The pins are placed in the released order with two tracks at least between
       neighbours, so that scan port stands east of ``clk``.
     - The floorplan check's pin order.
   * - R99
     - serious
     - The placement stage's scan step placed the scan ports anew, and four
       ``scan_in`` ports of tall-1a went to the west and east edges on M4.
     - The placement stage keeps every pin of a layout with moved pins.
     - The floorplan check's pin order on the placement of runs/tall-2.rst, and the
       sign-off's frozen check.
   * - R100
     - serious
     - With the decode pins at their proportional places (37 to 124 um), the path from
       ``dec_ready`` to ``u_next_select.saved_valid`` at the loop centre ran about 215
       um through a deep cone and became the worst decode input only under the SDC's
       derates, so the SS view of ``dec_ready`` was 3.03 ps (tall-2c) and 5.35 ps
       (tall-2b) optimistic, against the 2 ps that the Liberty check allows.
     - The decode pins move 76.7 um north along the west edge, in their order, so that
       their middle stands level with the array's (section 16.3).
     - The Liberty check on tall-2d: 0.57 ps (runs/tall-2.rst).

12. Review of release 1.9
=========================

The plan of release 1.9 (specification, sections 2.4, 2.5, 4 and 17, and interface
sections 2.4, 4.3 and 4.5) was given with the requirements to a reviewer who had no part
in it. The review read only those documents and ran nothing. Rows R101 to R113 are its
findings. Where the RTL already held the case and only the text was unclear, the row
says so and names the test that holds it.

.. list-table:: Findings of the review of release 1.9
   :header-rows: 1
   :widths: 6 10 30 27 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R101
     - serious
     - As written, ``saved_found`` was set in the compare cycle and held while a saved
       position waited, with no rule that clears it when F0 saves another position. A
       hit issued at once, followed by a cycle in which F0 saves the NLP successor,
       would pass the mark to a block that no way-find checked.
     - The RTL keeps the mark only while the saved position is valid, so it is 0 for
       every position saved in RUN. Section 17.2 now says so.
     - ``tests/found_mark``, part ``wait``, which stalls decode after a restart so that
       positions wait in the saved register, and checks every delivered block.
   * - R102
     - serious
     - The mark bypassed the tag parity check of F4, so a tag upset between the
       way-find's compare and the block's own read would deliver another line's words.
     - The way-find counts only valid tags with correct parity as hits, and F4 now
       requires the marked block's own tag read to be valid with correct parity
       (sections 2.4 and 2.5).
     - ``tests/found_mark``, part ``upset``, which flips a tag bit while a hit waits,
       on RTL.
   * - R103
     - serious
     - The plan gave no rule for the owed count of a marked block delivered before its
       own response, so with a walk of two cycles and a resteer after the block, the
       late response could be taken as the next way-find's own.
     - The owed count already takes every accepted block request whose response does
       not come at the block's F4, whether the block is delivered, restarted or
       dropped. Section 2.5 and interface section 2.4 now say so.
     - ``tests/found_mark``, part ``resteer``: every jump resteers, walks of two and
       three cycles, pages that alias in the sets.
   * - R104
     - serious
     - In the metal-only change no start cell can take a new input, so the mark cannot
       join the F4 result at its last gate, and a spare gate after it costs the F4 path
       a level and a wire. The plan gave the ECOs no timing aim.
     - Section 17.3 gives both ECOs their aims and asks their records for the cost on
       the F4 path and the move of the ``itlb_resp_`` arcs.
     - The records of the two ECOs (runs/metal-fix-1.rst, runs/grade-fix-1.rst) and
       their sign-off runs.
   * - R105
     - serious
     - The plan did not say which clock the ECOs' new flops take. On a gated leaf a
       waiting mark would not be cleared while the gate is off, and ``counter_dropped``
       on an ``hclk`` leaf would sample ``take_baseline`` without a synchroniser.
     - Every new flop takes a leaf of ``clk`` that no clock gate stops, and is listed
       as a new sink (section 17.3).
     - The equivalence proof of each patched netlist, the sign-off's frozen and
       crossings checks, and the directed tests on the routed netlists.
   * - R106
     - minor
     - A marked block whose own check is answered with a fault had two readings.
     - A fault stops fetch at its block, with or without the mark (section 2.4,
       interface section 2.4).
     - ``tests/found_mark``, part ``fault``.
   * - R107
     - minor
     - If the acknowledge toggle were reset with the core, a read taken just before a
       core reset could be acknowledged by a short pulse or twice.
     - The toggles, the held value and the mark are not reset by ``rst_n`` (section
       4), and interface section 4.3 now states the outcome of a read cut by a core
       reset in port terms.
     - ``tests/counter_reset`` and ``tests/counter_reset_top``, which sweep the reset
       across reads and allow ERROR or the taken value, never an earlier read's.
   * - R108
     - minor
     - If the core side could see a read's request before ``fabric_running`` after a
       fabric reset, the baseline would mark a good read as dropped.
     - The request toggles at least one ``hclk`` cycle after ``fabric_running`` rises,
       and both cross through like synchronisers bounded to one core period, so the
       request is never first (section 4).
     - The argument of section 4 alone. No test delays the request's crossing against
       ``fabric_running``'s after a fabric reset, which release history lists as a weak
       point.
   * - R109
     - serious
     - The tests of section 17.4 checked progress only, and the counter test could not
       run on the flat routed netlists.
     - ``tests/found_mark`` checks every delivered block in the cases of R101 to R103,
       R106 and R111, and ``tests/counter_reset_top`` runs the counter case on the
       whole block, on RTL and on routed netlists.
     - ``make directed-check`` and ``make directed-netlist-check``, and the counter
       checks of ``directed.mk``.
   * - R110
     - minor
     - The interface said version 1.2, called every other block's check the block
       check, required a response one cycle after acceptance for every block, said
       the refused request falls, counted owed responses for flushed blocks only, and
       omitted an older block's restart from section 4.5.
     - Each statement is corrected, and the waiting hit against a tag write has a row
       in interface section 4.3.
     - None needed.
   * - R111
     - remark
     - Only one tag write was named as clearing a waiting mark; the refill's invalidate
       step must clear it too, or the victim's new line could be delivered for the
       waiting block.
     - Every tag write clears it, and section 2.5 names the invalidate and install
       steps and the sweep.
     - ``tests/found_mark``, part ``refill``.
   * - R112
     - remark
     - ``f1_found_mark`` and ``saved_found`` were read as late paths from the I-TLB
       response.
     - Both come from the restart state and the registered tag write (section 17.3).
     - The sign-off's setup check.
   * - R113
     - remark
     - The fault patches of the 256x256 derivative named files of ``wide/files.f``.
     - Every sign-off configuration of release 1.9 plants its faults in the files of
       ``fix/``.
     - The sign-off's faults check.
