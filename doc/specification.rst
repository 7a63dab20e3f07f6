.. ===========================================================================
.. specification.rst
.. Specification of the Hairstreak instruction fetch unit
.. ===========================================================================

===========================================
Hairstreak IFU: specification
===========================================

1. Design
=========

The block ``ifu`` is the instruction fetch unit of a wide out-of-order RISC-V application
core. It hands decode one aligned 32-byte block of eight 32-bit instructions in each core
cycle, also across predicted-taken branches, which is 6.8 G instructions/s at 850 MHz.

A next-line predictor (NLP) names the array position of the next block: its index
``VA[12:5]`` (set and block half) and its way. Its read data drives the address and
enable pins of the next array access in the same cycle, so a predicted-taken branch
costs no bubble. This is the UltraSPARC idea of predicting a cache position instead of
an address (*Prédiction de branchement*, section "Logique de prédiction de
l'UltraSPARC"). A backing predictor recomputes the full address of every block two
cycles behind, from a 512-entry 4-way BTB read in one cycle (*Prédiction de
branchement*, section "Logique de prédiction du PentiumPro"), two-bit direction
counters indexed by global history XOR address (*Prédiction de branchement*, sections
"Logique de prédiction du MIPS R10000" and "Logique de prédiction du PentiumPro"),
predecode and a 16-entry return stack. It resteers the stream when the NLP disagrees.

The design is one flat level with 20 SRAM macros of the ASAP7 kit and about 50,000
standard-cell instances. It is flat because the NLP loop spans the whole outline.

The main parameters are listed below.

=====================  ==========================================================
Parameter              Value
=====================  ==========================================================
Virtual address        39 bits (Sv39); block ``VA[38:5]``, slot ``VA[4:2]``
Physical address       40 bits; cache tag ``PA[39:12]``, 28 bits
Cache                  32 KB, 4 ways, 64-byte lines, 128 sets, index ``VA[12:6]``
Array position         index ``VA[12:5]`` (8 bits) and way (2 bits)
FTQ depth              ``FTQ_DEPTH``, 21 (section 10.1), 12 to 24 accepted
Instruction queue      4 blocks, and the decode output register
Return stack           16 entries
Global history         10 bits, one bit a block: 1 when the block exits taken
=====================  ==========================================================

2. Pipeline
===========

2.1 Stages
----------

Every block passes the stages below. A block is issued in F0 and its arrays are read at
the edge between F0 and F1.

=====  ==========  ==================================================================
Stage  Name        Work
=====  ==========  ==================================================================
F0     select      Next position from the restart sequence, a saved position, the
                   NLP of the block in F1, or the sequential position. Drives the
                   address and enable pins of the 14 loop macros (8 data, 2 tag,
                   4 NLP). Issues the block if credits allow, else saves the position.
F1     access      Data, tag and NLP read data of the predicted way; 256-bit way mux
                   selected by the way register; the NLP entry feeds F0. BTB and
                   counter addresses are driven from the position register and the
                   speculative history.
F2     lookup      Predecode of 8 slots; BTB (4 ways) and counter row arrive and are
                   registered raw.
F3     check       Full address VA(n+1) from VA(n); resteer on an NLP mismatch; FTQ
                   entry written; return stack updated; I-TLB request for this block.
F4     verify      I-TLB response compared with the predicted way's tag; write into the
                   instruction queue, or straight into the decode output register.
=====  ==========  ==================================================================

F1 to F4 never stall. Every event that stops a block (a mismatch, a fault, a missing
I-TLB answer) drops it and the younger blocks, and restarts fetch. Only F0 waits: for a
credit, a free FTQ entry, a write cycle of the arrays, fetch_en, or the restart sequence.

2.2 F0 and the NLP loop
-----------------------

The position of the next block comes, in priority order, from:

1. the restart sequence (section 2.5);
2. the saved position register, after a cycle in which F0 did not issue;
3. the NLP entry of the block in F1, when that entry is valid and nlp_en is 1;
4. the sequential position of the block in F1: index + 1 (modulo 256), the same way,
   entry slot 0.

F0 issues a block when all of the following hold: fetch_en is 1, fetch is not waiting
for a redirect, the cycle is not a write cycle, an FTQ entry is free, and a credit is
free (section 2.7). Otherwise the position is kept in the saved position register. The
NLP read data enters the select last, behind one 2:1 stage whose select comes from
registers, so the loop from the NLP clock pin to the 14 macro pins holds one way mux,
that stage and the wire.

Only the two data macros and the one tag macro of the predicted way, and the NLP macro
of the predicted way, are enabled in a normal access.

2.3 F3 check
------------

F3 holds VA(n), the full address of its block (``VA[38:2]``, the entry slot in
``VA[4:2]``). For each slot ``s`` from the entry slot to 7 it finds whether the slot
ends the block:

================================  =============  ===================================
Predecode of slot ``s``           Taken when     Target
================================  =============  ===================================
return (``jalr x0, 0(x1|x5)``)    always         return stack top
direct jump (``jal``)             always         BTB target on a hit, else pc + imm
indirect jump (other ``jalr``)    BTB hit        BTB target
conditional branch                counter >= 2   BTB target on a hit, else pc + imm
other                             never          none
================================  =============  ===================================

A BTB hit at slot ``s`` needs a valid entry whose slot field is ``s`` and whose partial
tag equals ``VA[31:12]``. Where two ways hit at one slot, the lower way gives the target.
With bpred_en at 0 there are no BTB hits and every counter reads 0. The first taken slot
is the exit slot, and VA(n+1) is its target. With no taken slot the exit slot is 7 and
VA(n+1) is the next block at slot 0.

F3 then compares the exit with the NLP prediction that the block carries (taken, exit
slot, next index, next entry slot; the sequential defaults where the entry was invalid).
On a mismatch it resteers: the blocks in F1 and F2 are dropped, the FTQ tail returns to
the entry after this block, the history is set to this block's history shifted by its
real exit bit, and the restart sequence starts at VA(n+1).

A call (``jal`` or ``jalr`` with ``rd`` of x1 or x5) at a taken exit slot pushes the
address of the next slot onto the return stack, and a return there pops it.

2.4 F4 verify
-------------

F4 takes the I-TLB response of its block. The block is delivered when the response has
arrived, is not a fault, and its page equals the valid tag of the predicted way with
correct parity, or when the block carries the way-find mark (section 2.5) and that tag
is valid with correct parity. Then the instruction queue is written, or the decode
output register when the queue is empty. The compare result gates only the valid bits, never the
256-bit write enables, because the response has about 550 ps to cross to the west band
(488 ps in the 950 MHz grade, section 11).

- No response yet (a walk), a request that was not accepted, or a tag mismatch, for a
  block without the mark: the block restarts at its own address. The history, return stack and FTQ tail return to the
  checkpoint taken before the block, and all younger blocks are dropped.
- A fault, with or without the mark: the block is delivered with dec_page_fault and no
  valid slot, the younger blocks are dropped, and fetch waits for a redirect.

2.5 Restart sequence and way-find
---------------------------------

A restart (redirect, resteer, way restart at F4, end of a refill) has an address but no
known way. Counted from the edge E0 at which it is taken:

=====  ===========================================================================
Cycle  Work
=====  ===========================================================================
c1     The restart address stands in the F3 address register. It drives
       itlb_req_vpn, and F0 reads both tag macros at its index.
c2     Way-find: the I-TLB response is compared with all four tags, and the hit way
       is registered at E2. F0 reads the data and NLP macros of all four ways at the
       same index, and issues the block.
c3     F1 of the restarted block, with the hit way on the way mux.
=====  ===========================================================================

Responses owed to dropped blocks are dropped first, and the way-find repeats its tag
read and waits while no response of its own has come, or while its request has not
been accepted. Its request stays at ``itlb_req_valid`` until it is taken. A hit in c2
without a credit keeps the position, with its way, in the saved position register. A
page fault issues the block marked with the fault, which is then delivered with no
valid slot. A miss starts a refill (section 2.6).

A block that a way-find hit issues carries the way-find mark from F1 to F4, and F4
delivers it on the way-find's translation, whether or not the response to its own F3
request has come. A restarted block therefore never waits on a second answer in one
exact cycle, and fetch goes on under an I-TLB that refuses in any rhythm or walks on
every request. The F3 request is still made, so that its response keeps its place in
request order. Every accepted block request whose response does not come at the
block's F4 is counted as owed, whether the block is delivered, restarted or dropped,
so a late response to a marked block is dropped when it comes and is never taken by
the next way-find. The way-find counts a way as a hit only when its tag is valid with
correct parity. The mark holds because the block's own tag read at F1 returns the tags
that the way-find compared: no tag is written between the two reads when the block is
issued at c2, since that cycle is not a write cycle. A hit that waits in the saved
position register keeps its mark only while no tag is written (the refill's invalidate
or install step, or a sweep step), and a block issued without the mark is checked at
F4 as any other. F4 still requires the marked block's own tag read to be valid with
correct parity, so a tag upset between the two reads is caught.

2.6 Miss and refill
-------------------

A way-find miss records the line's physical address ``{PPN, VA[11:6]}``, its virtual set
``VA[12:6]`` and a victim way (the first invalid way of the set, else a round-robin
counter), because ``VA[12]`` need not equal ``PA[12]``. One miss is outstanding at a
time. The sequence is:

1. ``rfl_req`` is sent.
2. The victim tag is written invalid (a read of the tag word, then its write), and the
   victim's two NLP entries (index ``{set, 0}`` and ``{set, 1}``) are written invalid.
3. Each beat is written into both data macros of the victim way, at index
   ``{set, beat}``.
4. The tag word is read and written again with the new tag valid, or left invalid when
   a beat had an error or a flush came during the miss.
5. The owed restart runs, unless a redirect or resteer cancelled it. After a beat error
   the block is instead issued marked with dec_access_fault and delivered with no
   valid slot.

Each step from 2 on uses write cycles, which take the loop arrays ahead of F0. A
way-find miss while a line is outstanding waits for the refill to end and then looks
up again.

2.7 Credits, FTQ and queue
--------------------------

A block takes a credit when it is issued. With ``F`` blocks in F1 to F4, ``Q`` blocks in
the instruction queue and ``D`` = 1 when the decode output register holds a block that
decode does not take in this cycle, F0 may issue when F + Q + D < 5. The queue and the
register therefore never overflow, and F1 to F4 need no stall.

The FTQ entry is allocated at issue (the tail advances) and written at F3. An update
releases the head entry. A resteer, way restart or redirect returns the tail to the
entry after the last block kept. F0 issues only while fewer than ``FTQ_DEPTH`` entries
are allocated.

The restore of a redirect reads its entry one cycle after the redirect. An update taken
at the edge of a redirect that names the head entry therefore trains the predictors at
once but releases the entry one edge later, together with the restore, which then finds
the entry held and empties the queue (interface, section 4.3). No other update can meet
the delayed release, because the redirect releases every younger entry.

2.8 Predictor writes
--------------------

The NLP, BTB and counter arrays are single-port, and each has a one-entry write buffer.

- NLP: a resteer of a block whose entry had its hysteresis bit set writes the entry back
  with the bit cleared. Otherwise the entry of the block before a restart is trained at
  the way-find hit with the new index, way, entry slot and exit, and the hysteresis bit
  set. A training that finds the buffer full is dropped. A full buffer makes the next F0
  cycle a write cycle.
- Counters: an update whose conditional branches would change a counter of the block's
  snapshot waits in the buffer. In the next cycle without an F1 read the row is read
  again, and in the following one it is written with the counter of each executed
  conditional branch of the update stepped toward its outcome in that fresh row.
  Counters saturate at 0 and 3.
- BTB: an update whose exit is a taken indirect jump that the block did not predict
  taken at that slot with that target writes the entry
  ``{valid, VA[31:12], slot, kind, target}`` into the way that hit at that slot, else
  into the way named by one round-robin counter for the whole BTB, which steps at each
  write that no way hit.
- A BTB or counter write that has waited one cycle makes F0 leave a gap in the next
  cycle, so that F1 is empty one cycle later.

2.9 Initialisation and flush
----------------------------

After ``rst_n`` ends, a sweep of 256 cycles writes every tag and NLP entry invalid, every
BTB entry invalid, and every counter row to 0x5555_5555 (weakly not taken). No core-side
port is ready before the sweep ends. Fetch then waits for the first redirect.

A flush from the AHB slave is taken as soon as its request reaches the core side, also
while F0 cannot issue. It runs the same sweep over the tags and NLP entries only, which
takes the loop arrays after refill steps and ahead of F0, and fetch goes on from the
saved position. Blocks issued before the sweep are delivered from the old contents.
Every block issued after it reads the cleared tags, misses and is refilled. The one
exception is a line whose miss falls in the cycle in which the flush is taken or one
cycle before: its refill is not marked as flushed, and when its tag write comes after
the sweep has passed its set, the line stays valid. Its data was requested after the
flush was taken, so it is current.

2.10 Timing of internal steps
-----------------------------

The RTL settles the following internal steps, which change nothing at the ports beyond
what sections 2.1 to 2.9 state.

- A way restart or a fault stop found at F4 takes effect from a register one cycle
  later. The history, the return stack, the FTQ tail and the NLP training record are
  restored in that cycle, and nothing reads them earlier.
- The FTQ identifier is counted at issue and written in the block's F1 cycle.
- The way-find asks the I-TLB only outside a sweep. A response that arrives while the
  tags are being rewritten by a refill is dropped, and the request is made again.
- The refill starts one cycle after the way-find miss. ``rfl_beat_ready`` rises once
  the memory side has taken the request.
- F0 leaves a gap in each cycle in which a BTB or counter write waits while F1 is
  busy, so ``bru_update_ready`` is 0 for at most three cycles.
- A fault stop also returns the FTQ tail to the entry after the faulted block.
- A redirect with ``bru_redirect_taken`` at 0 trains no NLP entry. A redirect that
  names an entry that is not allocated, such as the first one after reset, leaves the
  history, return stack and tail as they are.
- An NLP entry written invalid holds its own block's sequential position, so the last
  stage of the F0 select needs no valid bit.
- A block whose predicted way holds no valid tag, or that carries a fault, is treated
  as having no branch, which keeps unwritten array data away from control logic.
- Return stack entries that were never written read as 0.
- While the queue and the decode register are both full the arrays are not read, and
  fetch resumes one cycle after decode takes a block.

3. Units, memories and formats
==============================

3.1 Units
---------

The units and their modules are listed below, each module in a file of its own.

==========================  ============================  ======================================
Unit                        Module                        Contents
==========================  ============================  ======================================
Top level                   ``ifu``                       units, root clock gates, reset syncs
Next-position select        ``next_select``               F0 select, restart, way-find, refill
                                                          and sweep sequencing, credits
Next-line predictor         ``next_line_predictor``       4 NLP macros, way mux, write buffer
Instruction cache           ``icache``                    8 data and 2 tag macros, way mux,
                                                          way-find compare, tag verify
Address check               ``address_check``             F3 exit, VA(n+1), resteer, history
Branch target buffer        ``btb``                       4 macros, write buffer, replacement
Direction counters          ``direction_counters``        2 macros, read-modify-write buffer
Return stack                ``return_stack``              16 entries, checkpoint restore
Predecode                   ``predecode``                 8 slots
Fetch target queue          ``fetch_target_queue``        entries, head, tail, checkpoints
Instruction queue           ``instruction_queue``         4 blocks and the decode register
AHB-Lite slave              ``ahb_registers``             registers, crossings, counters
Wrappers                    ``sram_*``, ``clock_gate``,   every macro, gate and synchroniser
                            ``sync_cell``,
                            ``reset_sync``
==========================  ============================  ======================================

3.2 Memories
------------

The 20 macros are the kit's own, and their use is listed below.

==================  =====  ===================  ==============  ===============================
Use                 Count  Kit macro            Size (um)       Word
==================  =====  ===================  ==============  ===============================
Cache data          8      fakeram_256x128      16.72 x 84.0    way w, half h: entry ``VA[12:5]``
Cache tags          2      fakeram7_128x64      16.72 x 21.6    ways 0, 1 and ways 2, 3
NLP                 4      fakeram7_256x32      8.36 x 42.0     one a way, entry ``VA[12:5]``
BTB                 4      fakeram7_128x64      16.72 x 21.6    one a way, entry ``VA[11:5]``
Direction counters  2      fakeram7_256x32      8.36 x 42.0     512 rows of 16 counters
==================  =====  ===================  ==============  ===============================

The macros have no bit mask. Their Liberty views are typical-only (clock to output
218 ps, setup and hold 50 ps), so every figure that rests on them is an estimate. The
behavioural model of each wrapper follows the Liberty view: a write stores ``wd_in``
at ``addr_in`` when ``ce_in`` and ``we_in`` are 1; a read with ``ce_in`` at 1 and
``we_in`` at 0 gives the word on ``rd_out`` after the edge; in every other cycle
``rd_out`` is unknown. The design uses read data only in the cycle after a read.

3.3 Entry formats
-----------------

The tag word of each way is 32 bits (the way with the lower number in bits 31:0):

=======  ================================================
Bits     Field
=======  ================================================
31       valid
30       parity: XOR of bits 27:0
29:28    0
27:0     tag ``PA[39:12]``
=======  ================================================

The NLP entry is 32 bits:

=======  ================================================
Bits     Field
=======  ================================================
31       valid
30       taken: the block exits by a taken transfer
29:27    exit slot
26:19    next index ``VA[12:5]``
18:17    next way
16:14    next entry slot ``VA[4:2]``
13       hysteresis
12:0     0
=======  ================================================

The BTB entry is 64 bits:

=======  ================================================
Bits     Field
=======  ================================================
63       valid
62:43    partial tag ``VA[31:12]``
42:40    slot
39:38    kind: 0 conditional, 1 direct, 2 indirect, 3 return
37       0
36:0     target ``VA[38:2]``
=======  ================================================

A counter row holds 16 two-bit counters, counter ``c`` in bits ``2c+1 : 2c``, with 0
strongly not taken and 3 strongly taken. With history ``h`` and index ``i = VA[12:5]``,
the row is ``{h[8], i ^ h[7:0]}`` (bit 8 picks the macro) and the counter of slot ``s``
is ``{h[9], s}``.

3.4 Redirect latency
--------------------

A redirect is taken at edge E0 into the F3 address register. With a TLB hit, a cache
hit, an empty queue and decode ready, the edges are:

=====  ==================================================================
Edge   Event
=====  ==================================================================
E0     redirect taken; history, return stack and FTQ tail restored
E1     I-TLB request taken; tag macros read
E2     hit way registered; data and NLP macros read (all ways); block issued
E3     F1 result registered into F2
E4     F2 result registered into F3
E5     F3 result registered into F4; I-TLB request of the block taken
E6     F4 loads the decode output register: dec_valid is 1
=====  ==================================================================

The budget is six cycles, with no spare stage. The testbench asserts it.

4. Clocks, resets and modes
===========================

The clocks are listed below. SDC clock names equal the port names.

=====  ========  =====================================================
Clock  Period    Domain
=====  ========  =====================================================
clk    1.176 ns  everything but the AHB slave; SS, 0.63 V, 100 C (1.052 ns in the
                 950 MHz grade, section 11)
hclk   2.000 ns  AHB slave and its registers; asynchronous to clk
=====  ========  =====================================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. The enables cross into ``clk`` as levels through two-flop
synchronisers, the flush request as a toggle with a toggled acknowledge, and counter
reads as a toggled request and acknowledge around a held value. The core-reset state
crosses into ``hclk`` as a level. A counter request that arrives while the core side
takes its baseline (in or just after a core reset) is acknowledged with a held mark,
loaded a cycle before the acknowledge as the held value is, and the bus side ends that
read in ERROR. The outcome therefore does not depend on which of the core-reset level
and the acknowledge crosses first. The request and acknowledge toggles, the held value
and the mark are not reset by ``rst_n``, so a read that the core side took just before a
core reset is acknowledged once, with its value. After a fabric reset the request
toggles at least one ``hclk`` cycle after ``fabric_running`` rises, and both levels cross
through like synchronisers bounded to one core period, so a request never reaches the
core side before ``fabric_running`` does, and the core side takes the baseline of a
fabric reset without marking a read.

Each reset asserts asynchronously and is released through a ``reset_sync`` of two
stages. Registers after it reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The asynchronously asserted output of the core reset synchroniser
also forces the core's valid and ready outputs to 0 at once.

The AHB slave's ready output is 1 in reset, as AHB requires. The bus leaves reset two
``hclk`` edges before the slave's registers, so one flop, ``early_pending``, is cleared by
``hresetn`` itself and not by its synchroniser. It records an address phase taken in
those two edges, with its address and direction in two plain registers, and holds the
ready output at 0 until the registers leave reset and take the transfer as their own.
Its input is 0 while the bus is in reset and at the first edge after the release,
because masters drive IDLE until they have left reset, so the release cannot make it
metastable. It must leave reset before the next edge, when the first address phase can
be taken, so the path from ``hresetn`` to every ``hclk`` register is bounded to 1.1 ns.
The flop is not scanned.

Scan uses 8 chains. Chains 0 to 6 hold ``clk`` registers and chain 7 the ``hclk``
registers, so no chain changes clock. Clock gates take ``scan_en`` on their test
enable. Chains are stitched by location after the first global placement, and no chain
ends on the first stage of a synchroniser.

5. Throughput workload
======================

The throughput goal is measured on one workload. A loop of 64 aligned blocks is
trained until the NLP predicts every block. Each block exits by a taken ``jal`` in slot
7, and each target is slot 0 of the next block of the loop, which lies in a distant
cache set. Decode is always ready, and the branch unit sends one update a block. With
no bubble, decode takes 8 instructions a cycle, 6.80 G instructions/s. The bench prints
``FIGURE instructions_per_ns`` from a steady-state window of at least 500 cycles: valid
instructions taken by decode, divided by the window's cycles times the period.

The same run then holds ``dec_ready`` at 0 until the queues are full and prints the
start and end of its full-load and idle windows (``load_start_ns``, ``load_end_ns``,
``idle_start_ns``, ``idle_end_ns``) for the power scripts.

6. Floorplan
============

The outline is near-square at 52% utilisation, counting cells, taps and macros over the
core. The macros take 15,510 um2 (8 x 1,404.5, 6 x 361.2 and 6 x 351.1 um2). With the
cell area of the first synthesis, the core side follows as the square root of the sum
divided by 0.52. Section 9 records the measured figures.

The regions follow the data flow, as listed below.

================  ===========================================  ==========================================
Region            Place                                        Contents
================  ===========================================  ==========================================
Fetch output      west band, about 45 um wide                  way mux tail, predecode, queue, decode
                                                               register
Data array        west of centre, two rows of four data        partial way muxes in the shared channels
                  macros, facing pairs
Loop centre       east side of the data array, at the          F0 select, position registers, NLP macros,
                  centroid of the 14 loop macros               root clock gates
Tag and refill    east band                                    tag macros, I-TLB request and verify,
                                                               refill registers
Predictor         south-east, below the tag band               FTQ, BTB and counter macros, return stack,
                                                               F3 check, branch-unit registers
Control           north band                                   AHB slave, synchronisers, counters, scan
                                                               and clock ports
================  ===========================================  ==========================================

Every macro is placed R0 or MY, so that its pins, which all lie on one long edge on M4,
face the logic that it serves. The NLP macros stand in two stacked pairs on either side
of the loop channel. The eastern pair meets at the loop centre's height. The western
pair stands level with the upper data row, so that the gap between the two data rows
runs on through the western column into the loop channel. Without that opening, every
net from the row gap to the loop climbed over the western NLP column at one corner, and
the router was left with shorts there (runs/route-10.rst). Facing pairs of data macros share a vertical channel
wide enough for about five hold buffers at each input. Every address pin of the 14 loop
macros lies within about 150 um (Manhattan) of the F0 select. Ports sit on the edge of
their neighbour: ``dec_`` west, ``rfl_`` and ``itlb_`` east, ``bru_`` south, ``ahb_``,
``scan_``, clocks and resets north, with ``clk`` above the loop centre.

7. Power grid
=============

M1 and M2 carry the rails. Sparse M5 and M6 straps tie the rails up, macro grids join
the macros' M4 stripes, and a dense M8 and M9 mesh stands for the core's grid above and
is fed at regular points on M9. Signals route on M1 to M7 only.

Static IR drop is held to 2% of each rail. For the drop analysis each
``fakeram_256x128`` counts as 4 mW and every other macro as 1.5 mW, 50 mW in all, with
the cells' power from the workload.

8. Clock structure
==================

``clk`` enters on the north edge above the loop centre. A trunk on M6 and M7 runs to a
cluster of root clock gates on the east side of the data array, one for each register
group: the loop macros, the F2 to F4 block registers, the FTQ and return stack entries,
the queue storage, the decode output register and the refill beat register. Leaf trees
hang below them. The 14 loop macros share one branch below a single gate, so that
common-path credit covers most of their clock path. The other macro clock pins hang on the register tree,
balanced with the flops. Every clock buffer and gate is SLVT, because a tree of seven
stages at about 45 ps each reaches 350 ps at SS only in SLVT.

In the idle state (decode stalled, queues full) every root gate is off, and only the
handshake and occupancy registers, under a tenth of the total, stay clocked. The decode
output register has a gate of its own, whose enable is the register's load condition,
because its 346 bits would otherwise stay clocked while decode stalls. The trunk
above the gates runs in both states and is kept short.

9. Budgets
==========

9.1 Timing
----------

The main budgets at SS with the grade overlay are derived below. Cell delays carry a
late derate of 10% (5% variation and 5% end of life), and the typical-only macros
carry 15%. Port budgets count from the mean clock arrival at the registers, so the
capture clock gives a port path no credit beyond its skew.

=================  ==================================================================  ========
Path               Derivation                                                          Logic
=================  ==================================================================  ========
NLP loop           1,176 - 35 uncertainty - 251 macro clock to output (218 x 1.15)     710 ps
                   - 50 setup - 20 skew between macros - 38 derate on unshared
                   clock branches = 782 ps, divided by 1.10
F3 recursion       1,176 - 35 - 95 scan-flop clock to output (86 x 1.10) - 30 setup    924 ps
                   gives 1,016 ps, divided by 1.10
I-TLB response     1,176 - 590 input delay - 35 - 30 setup = 521 ps, to the queue's     474 ps
                   valid bits, divided by 1.10
Redirect input     1,176 - 640 - 35 - 30 = 471 ps, to register inputs only, divided    428 ps
                   by 1.10
Decode ready       1,176 - 500 - 35 - 30 = 611 ps, to register inputs only, divided    555 ps
                   by 1.10
=================  ==================================================================  ========

The reverse-direction budgets, which the specification chooses, are listed below.

=====================================  ======  =============================================
Port                                   Delay   Reason
=====================================  ======  =============================================
dec_ready (input)                      500 ps  decode's own register, crossing the west edge
itlb_req_ready (input)                 590 ps  as the I-TLB response
rfl_req_*, rfl_beat_ready (outputs)    530 ps  as the I-TLB address
bru_redirect_ready, bru_update_ready   470 ps  as the decode outputs
=====================================  ======  =============================================

9.2 Clock
---------

Insertion delay is at most 350 ps at every corner. The tree from the north pin to the
leaves has seven stages at about 45 ps each in SLVT at SS.

A tree that the core balances against, and that may take an ECO, keeps at least 25 ps
under that cap. The tree builder is therefore held to 25 ps of skew, since without a
bound it spread its sinks over 43 ps and its late branches set the insertion delay.
Leaf clusters take up to 32 register pins within 50 um at a sink slew of 45 ps, and the
upper levels are built to a 37 ps slew (runs/cts-3.rst). The insertion delays of run
release-1.0, derated, are listed below.

======  ======  ======  ======
Clock   SS      TT      FF
======  ======  ======  ======
clk     296 ps  220 ps  191 ps
hclk    128 ps  90 ps   75 ps
======  ======  ======  ======

9.3 Power and area
------------------

Standard-cell power in the idle state must be at most 15% of that at full load, both
taken from the workload's windows on the final netlist. SLVT cells are at most 25% of
all cells, which leaves room for the 300 or so clock cells and the loop's repair. The
FTQ depth sets the size. It is chosen within 12 to 24 to bring the placed instance
count of the routed layout nearest 50,000 (section 10.1), and no other logic is added or
removed to reach a size.

10. Measured size and RTL freeze
================================

The RTL is frozen at the commit that trains the direction counters through a mux
(section 2.8). From then on every RTL change cites a report line, a review finding or
a failing test. Four changes have followed. The first, for finding R22 of the design
review, sets the AHB slave's ready output in reset and holds an address phase across the
synchroniser (section 4). The second gives the decode output register a clock gate
(section 8), after the idle-power check read 15.32% against 15% on the layout of the
first change (runs/route-9.rst). The third makes the FTQ read ports take entry 0 for
identifiers from the depth up, after the equivalence check of a netlist at depth 20 ended
without a proof (runs/size-1.rst). The fourth sets the FTQ depth to 21 for the planned
size (section 10.1). The figures at freeze, at depth 16, from the sign-off run signoff-3
and the floorplan report of its layout, are listed below. Release 1.2 changes the FTQ
once more, as an ECO on the layout of release 1.1 (section 10.3).

=====================================  ===============
Figure                                 Value
=====================================  ===============
FTQ depth                              16
Synthesised cells                      30,687
Registers                              7,509
Placed cells, routed (no fill or tap)  48,863
Cell area, routed                      6,822 um2
Macro area                             15,510 um2
Utilisation at the floorplan           52.0%
Core                                   200.34 um square
Die                                    204.66 um square
=====================================  ===============

The size target of the plan, about 50,000 standard-cell instances, is
measured by the placed cells of the routed layout, without fill, decap and
tap cells. The ``cells`` setting of the locked limits (100,000) is a ceiling
at twice that estimate. It bounds synthesis alone, since the size check of
the sign-off allows 1.5 times the setting in synthesised cells, and it is
not the target.

10.1 FTQ depth
--------------

An FTQ entry holds 160 bits (block address, way, history, return stack pointer and top,
counters, BTB match and slots, and the prediction). From depth 16 to 24 an entry costs
160 registers, 641 synthesized cells and 104 um2 of cell area at the floorplan. The
depth was set from layouts of the same flow at depth 16 (signoff-8) and at depths 20 to
24 (runs/size-1.rst), whose figures are listed below. Synthesized cells include the 20
macros, cell area is that of the floorplan, and placed cells are those of the routed
layout.

=====  ===========  =========  =========  =========  ==========
Depth  Synthesized  Registers  Cell area  Die        Placed
       cells                   um2        um2        cells
=====  ===========  =========  =========  =========  ==========
16     30,258       7,515      5,070.1    41,775     45,897
20     32,925       8,155      5,507.4    42,663     47,972
21     33,829       8,315      5,636.4    42,886     49,671
22     34,907       8,475      5,760.2    43,222     48,340
23     34,373       8,635      5,744.2    43,110     52,250
24     35,385       8,795      5,902.5    43,447     48,993
=====  ===========  =========  =========  =========  ==========

The placed count does not grow in a straight line with the depth, because synthesis and
setup repair answer each floorplan differently, so neighbouring depths differ by up to
2,000 cells. The depth is therefore chosen on the routed counts. Depth 21 comes nearest
to 50,000 and is the default. The outline at depth 21 is 207.09 um square
(42,886 um2), within the outline goal of the limits (at most 43,700 um2). Its routed
count stands only for this flow: a change of the flow's repair moves it, and the count of
the sign-off layout is the measured one (section 10.2).

10.2 Placed cells
-----------------

The placed cells of the routed layout of signoff-9, at depth 21, are listed below by the
step that made them (``make check-cells``). The layout stages add 17,627 cells to the
33,809 standard cells of synthesis, less 1,765 synthesized cells that repair removed or rebuilt.

==================================  ======  =====  =========
Kind                                Cells   Share  Area um2
==================================  ======  =====  =========
Synthesized logic and clock gates   32,044  64.5%  5,488.3
Design repair (slew, load, fanout)  5,807   11.7%  621.3
Setup repair                        6,763   13.6%  622.1
Hold repair                         3,808   7.7%   302.6
Port buffers                        665     1.3%   51.6
Clock tree                          581     1.2%   108.2
Tie cells                           3       0.0%   0.1
Placed cells                        49,671         7,194.2
==================================  ======  =====  =========

Design repair is mostly the ``scan_en`` tree, the refill write data to the data macros
and the wide selects of the address check and the instruction queue. Hold repair is
mostly on the shift paths into scan inputs and on the refill beat register, whose input
budget has no minimum delay. Signoff-7's layout had 49,016 placed cells at depth 16, of
which 11,372 were buffers that timing-driven placement had put in for the wires of an
early, spread-out placement and kept. The placement stage no longer keeps them
(runs/place-2.rst).

The routed cell area of 7,194 um2 lies 3% over the plan's estimate of 6,000 to 7,000 um2,
which was made for 16 entries.

10.3 Release 1.2 ECO
--------------------

Release 1.1 did not guard against a redirect and the update of the entry that it names
taken at one edge (design review R26). The restore then found the entry released, so
the younger entries stayed allocated until a core reset and every later update trained
the predictors from another block's entry. The bench's same-edge part fails on the RTL
of release 1.1 (tb/README.rst). Release 1.2 gives the case the outcome of section 2.7.

The layout of release 1.1 has been handed off, so the change is made as an ECO on its
routed database, and the outline, ports, pins, cell places and clock tree stay. The RTL
of release 1.1 stays in ``rtl/``, from which make rebuilds the start. The changed files,
``eco/fetch_target_queue.sv`` and ``eco/ifu.sv`` (which passes the redirect's entry to
the queue), take the place of their ``rtl/`` copies in ``eco/files.f`` and
``eco/design.json``. The change adds one register, ``release_held``, and changes the
next state of ``head`` and ``count``. No other function changes.

The ECO of signoff-10 adds 151 cells (the patch's 69, the new flop and 81 of repair on
the changed nets) and removes 43 cells of release 1.1 whose outputs the change left
without loads. No cell of release 1.1 moves or changes size, and the clock tree gains
only the new flop. The layout has 49,779 placed cells, and setup at SS falls from
+64.7 to +31.1 ps on paths from the branch unit's ports (runs/signoff-10.rst).

11. Speed grade of 950 MHz
==========================

11.1 Scope
----------

Release 1.3 adds a faster speed grade of the same block. It runs the RTL of release 1.2
(``rtl/`` with the changed files of ``eco/``, as listed in ``eco/files.f``) under the
same grade overlay, corners, modes and targets, with ``clk`` at 1.052 ns (950 MHz). The
fabric clock, the shift mode and the AHB budgets do not change. The grade is laid out
anew on the outline and pins of the released block, so that it drops into the core's
floorplan in its place, and it is reached by physical design alone: the RTL and the
testbench are those of release 1.2. Release 1.2 stays the 850 MHz product.

The grade is built by ``make GRADE=950`` in ``build/ifu_950`` with the same stage
scripts. The SDC takes its period and core port budgets from
``constraints/ifu_grades.tcl``, and the stage settings by grade stand at the end of
``flow/settings.tcl``. The floorplan keeps the released core side (202.77 um) and takes
every pin's layer and box from ``flow/released_pins.txt``, which
``scripts/released_pins.py`` writes from release 1.1's routed DEF and which make compares
with the rebuilt DEF. Macro places, the power grid and the feed points follow from the
same scripts and the same core side. The design file ``eco/design_950.json`` names the
ECO's RTL and its run list, each run at ``+period_ns=1.052``. Throughput is held to
7.6 instructions per ns, eight instructions a cycle as at 850 MHz.

11.2 Budgets
------------

The budgets at SS with the grade overlay follow section 9.1 at 1,052 ps, with the same
derates (10% on cells, 15% on the typical-only macros), uncertainty, setup times and
macro clock to output.

=================  ==================================================================  ============
Path               Derivation at 1,052 ps                                              Logic
                                                                                       (at 1,176)
=================  ==================================================================  ============
NLP loop           1,052 - 35 uncertainty - 251 macro clock to output - 50 setup       598 ps
                   - 20 skew between macros - 38 derate on unshared clock branches     (710 ps)
                   = 658 ps, divided by 1.10
F3 recursion       1,052 - 35 - 95 scan-flop clock to output (86 x 1.10) - 30 setup    811 ps
                   = 892 ps, divided by 1.10                                           (924 ps)
I-TLB response     1,052 - 529 input delay - 35 - 30 setup = 458 ps, to the queue's    416 ps
                   valid bits, divided by 1.10                                         (474 ps)
Redirect input     1,052 - 574 - 35 - 30 = 413 ps, to register inputs only, divided    375 ps
                   by 1.10                                                             (428 ps)
Decode ready       1,052 - 449 - 35 - 30 = 538 ps, to register inputs only, divided    489 ps
                   by 1.10                                                             (555 ps)
=================  ==================================================================  ============

The macros have a typical view only, which the overlay slows by 15% at SS. The kit's
cells slow by 1.26 to 1.39 times from TT to SS, so a macro that slowed like them would
take 302 to 321 ps to its output, not 251. The loop figures therefore stand only on the
macro model, and are estimates. The grade's records report the loop's slack at SS
against that 70 ps of model error as well as against zero.

The synchronisers into ``clk`` lose 124 ps of resolution time, about 936 ps against
1,060 ps at 850 MHz. The kit gives no resolution time constant, so no MTBF figure is
stated at either clock.

Each core port budget keeps its share of the period. The share is that of the 850 MHz
budget over 1,176 ps, rounded up to 0.1%, and the budget is rounded up to 1 ps. The
grade's limits fix the shares of the forward budgets, and the specification scales its
own reverse-direction budgets in the same way, both in the constraints and in the
grade's sign-off settings (``signoff/ifu_950.toml``). The AHB budgets (800 ps on
``hclk``), the scan budgets (500 ps) and all shift-mode budgets do not change. The bounds
that equal one core period, on the crossings between the clocks and from ``rst_n``,
become 1,052 ps.

=====================================  ==========  ======  ======
Port                                   Direction   Share   Budget
=====================================  ==========  ======  ======
bru_* (redirect and update)            input       54.5%   574 ps
rfl_* (refill beats)                   input       45.1%   475 ps
itlb_resp_*                            input       50.2%   529 ps
itlb_req_* (address)                   output      45.1%   475 ps
dec_*                                  output      40.0%   421 ps
dec_ready                              input       42.6%   449 ps
itlb_req_ready                         input       50.2%   529 ps
rfl_req_*, rfl_beat_ready              output      45.1%   475 ps
bru_redirect_ready, bru_update_ready   output      40.0%   421 ps
=====================================  ==========  ======  ======

11.3 Where the time goes
------------------------

The period falls by 124 ps. A path between registers loses all of it; a port path loses
the period less the fall of its budget: 58 ps on the redirect input, 63 on the I-TLB
response, 69 on the refill input and on the I-TLB address, 75 on decode. From the
sign-off of release 1.2 at SS (run release-1.2), the worst slack of each class and its
estimate at 1,052 ps with the same layout are listed below.

===================================================  ===========  ===========
Class (worst path at 1,176 ps)                       At 1,176 ps  At 1,052 ps
===================================================  ===========  ===========
FTQ head to the direction counters, BTB and          +42 ps       -82 ps
return stack
Redirect input to the address check                  +31 ps       -27 ps
Refill input to the beat register                    +67 ps       -2 ps
I-TLB response to F1                                 +66 ps       +3 ps
Decode ready to the output clock gate                +115 ps      +42 ps
I-TLB request ready to the cache                     +282 ps      +219 ps
Refill request and beat ready outputs                +345 ps      +276 ps
Branch-unit ready outputs                            +139 ps      +64 ps
F3 and address check to the FTQ and next select      +84 ps       -40 ps
I-TLB address output                                 +139 ps      +70 ps
Decode outputs                                       +149 ps      +74 ps
Loop to the data macros' address                     +148 ps      +24 ps
NLP loop (NLP macros' address)                       +190 ps      +66 ps
AHB, both ways                                       +735 ps      +735 ps
===================================================  ===========  ===========

At 1,176 ps, 1,408 of 18,460 setup endpoints had less than 139 ps of slack (the fall of
the period and the layout's 15 ps of repair margin), and 381 less than 100 ps. Those are
the paths that must become faster. The I-TLB response, at +3 ps, lies under the
layout's repair margin too. It crosses from the east edge to the west band, so it is
mostly wire, and buffering and sizing serve it better than a faster threshold voltage.

11.4 Threshold voltage, power and drop
--------------------------------------

At 850 MHz SLVT serves the clock tree alone (1.2% of the cells). At 950 MHz the grade
lets setup repair after placement and after the tree use SLVT as well, so that only
cells on failing paths take it; synthesis keeps its own choice of LVT and RVT. The
classes that need it are the register paths from the F2 to F4 check into the FTQ, the
predictor state and the next select, and the redirect and refill inputs, about 1,400
endpoints. A swap from LVT to SLVT gains about 7 ps a cell at SS, and from RVT about 20
ps, so a path that must gain 97 ps needs most of its LVT cells swapped. With 7 to 13
cells a path and the cones' sharing, the estimate is 4,900 to 9,800 SLVT cells, 10 to 21%
of the placed cells with the tree, under the 25% cap.

An SLVT cell leaks about 6 to 10 times an LVT cell of the same size and 44 to 100 times
an RVT cell (BUFx4: 24, 2.4 and 0.25 nW at TT, and 144, 23 and 3.3 nW at SS).
Standard-cell power at full load was 118 mW at 850 MHz and scales with the clock to
about 132 mW. 6,000 SLVT cells add about 0.9 mW at SS, under 1% of it, and about 0.15 mW
at TT. The idle-power ratio (10.6% at 850 MHz) is held at 15% and is expected near 11%,
or 12% with SLVT at the whole cap, since the idle power is mostly the free-running trunk
and the handshake registers, whose share the clock does not change.

The drop of release 1.2 was 1.64% of the rail with 50 mW of macro power. With the
grade's macro power (8 x 4.5 and 12 x 1.7 mW, 56.4 mW in all) and the cells' power scaled
with the clock, it is estimated at 1.84%, against the limit of 2%. This is the tightest
of the grade's power figures, since 9% more power reaches the limit. The drop is
therefore read on the grade's first routed layout, not only at the end. Should it pass
2%, the M5 and M6 straps over the data array are drawn at a closer pitch, which leaves
the M8 and M9 mesh and the feed points that the core sees as they are.

11.5 Clock tree
---------------

The tree keeps its structure, its SLVT cells and its bounds (section 9.2): every clock
net within 50 ps of transition, insertion delay at most 350 ps at every corner with at
least 25 ps to spare, trunks on M6 and M7 only. Insertion delay does not depend on the
period, and release 1.2 measured 315, 230 and 197 ps. That leaves 10 ps under the 325 ps
that the 25 ps reserve allows at SS, and the same tree has moved by 19 ps between
layouts, so the grade's tree is read against 325 ps at every corner after the tree
stage, before routing. The tree's skew bound of 25 ps is 2.4% of the period, within the
sign-off's 30 ps for port registers. The sign-off's skew is traced to its register
pairs in the grade's run records.

The heavier setup repair makes paths faster at FF too. An SLVT cell is 3 ps faster than
an LVT cell at FF and 7 to 9 ps faster than an RVT cell, and an SLVT scan flop's clock to
output is 5 to 14 ps shorter. Hold repair runs after every setup repair, as at 850 MHz,
and the grade's records count the hold buffers at the macro inputs against the room of
about five a pin.

11.6 Measured
-------------

The grade signed off in run signoff-12 on the layout of run grade-2
(runs/grade-2.rst). Its figures against the estimates above are listed below.

=====================================  ==============  ==========================
Figure                                 Estimate        Measured (signoff-12)
=====================================  ==============  ==========================
Setup slack at SS                      --              +45.6 ps (redirect and
                                                       update inputs)
Hold slack at FF                       --              +9.0 ps
FTQ class at SS                        -82 ps before   +51.1 ps
                                       repair
SLVT share of cells                    10 to 21%       3.21%
Idle power over full load              about 11%       10.72%
Standard-cell and macro power          about 132 mW    131.9 mW
IR drop                                1.84%           1.81%
Insertion delay at SS                  about 315 ps    309.3 ps
Loop's slack at SS                     +66 ps          +189 ps
=====================================  ==============  ==========================

SLVT in setup repair closed every class at placement (runs/grade-1.rst), and
far fewer cells took it than estimated, because repair swapped the cells of the
shared cones first. The tree of the block's settings reached 329.4 ps at SS,
over the 325 ps that the reserve allows, with a predictor macro's clock pin
the latest sink. The grade therefore builds its upper levels to a slew of
41 ps, which took one level out of the tree, and feeds the predictor macros'
clock buffers from a copy of their leaf's parent, so that they pass as many
stages as the registers of their leaf (runs/grade-2.rst).


12. Base with spare cells
=========================

12.1 Scope
----------

Release 1.4 lays the 850 MHz block out anew from the RTL of release 1.2 (``rtl/`` with
the changed files of ``eco/``, as listed in ``eco/files.f``), with spare cells placed so
that a later change of a few dozen gates and a few flops can be made in the metal layers
alone. The layout of release 1.2 is release 1.1's with a functional ECO, and it carries
31.1 ps of setup margin at SS against 64.7 ps before the change, and no spare cells. The
new base takes its place in the core's floorplan. The RTL, the testbench, the grade
overlay, the corners, the modes and the 1.176 ns period are those of release 1.2, and the
950 MHz grade of release 1.3 stays as released.

The base is built by ``make BASE=spare`` in ``build/ifu_spare`` with the same stage
scripts and constraints. The stage settings of the base stand at the end of
``flow/settings.tcl``. The floorplan keeps the released core side (202.77 um) and takes
every pin's layer and box from ``flow/released_pins.txt``, as the grade does, so that
the outline, pins and pin order equal release 1.1's, which the sign-off's frozen check
compares. Macro places, the power grid and the feed points follow from the same scripts
and the same core side, since no report of the released layouts points to a change that
pays: the grid's drop was 1.64% and every path class met timing on this floorplan.

12.2 Margin
-----------

The ECO's compare and held release sit on the branch unit's input paths into the FTQ,
which took the worst setup slack of release 1.2 to +31.1 ps. Laid out anew, synthesis
and placement see these paths from the start, so the base aims at the margin of release
1.1: at least +50 ps of setup at SS and +8 ps of hold at FF. The records give the worst
slack by class against releases 1.1 and 1.2.

Global placement of the base keeps the hold-buffer strips at a lower density than the
released layouts (section 12.3). That placement left the FTQ class at -52.9 ps and the
routed layout at +34.5 ps, so setup repair of the base may take SLVT cells, as in the
950 MHz grade (section 11.4). Design repair and hold repair take none, the tree keeps
its SLVT buffers, and the spares are RVT.

In the released layouts placement takes some inputs' only load, a buffer, far into the
core. In the base this left ``rfl_beat_data[6]`` 69 um of wire to its buffer, which its
timing view lumps into the pin's capacitance, and the view read hold at SS 2.7 ps apart
from the block, over the 2 ps that the views' check allows. Each input whose only load
lies farther than 10 um from its pin therefore gets a buffer at the pin when the tree
stage buffers the ports (128 inputs).

12.3 Spare cells
----------------

The spare count follows from the distance rule and from the logic that the
standard-cell area holds. Of the core's 41,116 um2, the macros take 15,510 um2, and
release 1.2 placed 49,779 cells in the rest. A logic cell must have a complete cluster
within 25 um, measured from the cell's centre to the centre of the farthest cell of the
cluster. Repair, the tree and hold repair later place cells where global placement put
none, such as port and wire buffers in the sparse north-west corner, so every point of
the rows outside the macros' halos is covered, not only the logic of the moment. With a
cluster's half diagonal (1.1 um) and room for its snap to the rows taken off, every
point must lie within 22 um of a cluster's centre, and a greedy cover of the rows on
the released floorplan needs about 60 clusters. The long channels between the data
macros, whose cells are farther than 22 um from any open area, take one or two
clusters each.

Spares take about 2% of the placed logic cells, and never fewer than 1.5%: about 1,000
spares for the 50,000 cells that release 1.1 grew to. Global placement sees 33,800 of
them, since release 1.1 grew by a factor of 1.47 from there to the routed layout, and
the script scales the count by that factor. About 60 clusters of 16 cells meet both
the share and the cover.

Every cluster has the same mix, drawn from the cell types that the synthesized netlist
uses most, counted over the three threshold voltages, at the smallest drive that repair
may use (the kit's ``xp`` cells are barred) and without SLVT. A cluster adds one of
each of the twelve most used logic functions besides the inverter, with the NAND2 for
general use, and two flops.

=========================  ======  =================================================
Cell                       Count   Use in the synthesized netlist
=========================  ======  =================================================
``DFFHQNx1`` (RVT)         2       the netlist's flop (8,246), before the scan step
``INVx1``                  2       most used logic cell (6,501)
``AO32x1``, ``AO21x1``,    1 each  AND-OR gates (3,396, 1,398, 1,362, 572)
``AO22x1``, ``AO221x1``
``OA222x2``, ``OA332x1``,  1 each  OR-AND gates (1,203, 688, 935)
``OAI22x1``
``NOR2x1``, ``OR2x2``,     1 each  two-input gates (1,191, 554, 548, 287)
``AND2x2``, ``NAND2x1``
``XOR2x2``                 1       comparison and parity (364)
``TIELOx1``                1       tie for every input of the cluster
=========================  ======  =================================================

Logic cells and flops are RVT, the kit's slowest and least leaky cells, since a spare
never switches until it is used. A cluster covers about 6.9 um of row in five rows of
1.6 um, 1.9 um2 with its tie, so 67 clusters add 127 um2, 0.31 points of utilization on
the released core.

The clusters are placed by ``flow/spares.tcl`` after the last global placement, ahead
of repair. Each is laid out on the rows' sites, clear of taps and other clusters, and
fixed at once, so that legalization moves the logic round it and never spreads a
cluster. The script finds the rows, the macros and the logic by query. It first places clusters by a weighted k-means over the
logic's density in bins of 5.4 um, then adds clusters by a greedy cover of the rows in
bins of 2.7 um, and lowers the k-means count until the total meets the target. No
cluster enters a macro's halo or the hold-buffer room before a macro's pins. Where two
macros' pins face each other across a channel too narrow for a cluster between their
rooms, as between the data macros and in the loop channel, the room and a band of 10.8
um along the decode edge, the west side with its 348 pins, count half in the cover, so
that a cluster stands there only where it covers twice as much as elsewhere.

The base's netlist places more logic before the pins of the first tag macro than
release 1.1's: 439 cells against 247, which left 21.5 um2 for its hold buffers against
26.6 um2 needed. Global placement of the base therefore holds the hold-buffer strips to
a density of 40%, against 50% in the released layouts.

12.4 Tie-off, clocking and scan
-------------------------------

Every input of a spare is held low by the cluster's tie cell, the flops' clock pins
included, and every output is left open, so no spare switches and the spares cost
leakage alone. The spares carry dont_touch from their creation.

The first layout of the base clocked the spare flops instead, from the free branch of
``clk``, which the tree builder can take only while the flops carry no dont_touch. The
132 flops, spread over the whole core with the clusters, became the latest sinks of
that branch: the insertion delay rose to 329.5 ps at SS with the derates, over the 325
ps that the reserve allows, and the ratio of idle to full-load power rose from 10.57%
to 12.64%, four times the estimate (runs/signoff-13.rst). A change that uses a spare
flop therefore connects its clock pin in metal to the net of the nearest leaf buffer of
the tree, whose clusters span at most 50 um, and reads the leaf's slew and skew on the
changed layout. One flop adds about 0.5 fF to a leaf that drives up to 32 sinks.

A spare flop has no reset. A change that uses one for a register with a reset takes
the reset through a spare gate of its cluster, and reruns the four-state check. A
change in the AHB slave, whose registers run on ``hclk``, takes the nearest ``hclk``
leaf in the same way.

Spare flops stand in no scan chain. A chain through a spare would have to be rewired
by the change that uses it, and the hand-off's chain list would change with it. With its
inputs tied, a spare flop holds nothing, so the loss in test coverage is limited to the
spares themselves, and a change that uses a flop states its test impact.

12.5 Survival and use
---------------------

Spares and ties carry dont_touch, so repair, the tree, hold repair and the timing ECO
neither remove nor resize them, and the tie nets keep their loads. After legalization
they are fixed in place, so no later detailed placement moves them, and fill goes only
into free sites. The own check compares the spare list of the routed layout with that
of the placement: every instance must stand with the same cell at the same place. The
floorplan check of CI holds the count, the mix, the ties and the distance rule on the
placement.

A metal-only change finds the spares by their names (``spare_<cluster>_<index>``, ties
``spare_<cluster>_tie``), with ``get_cells spare_*`` on the routed database, or in the
spare list of the hand-off, which gives each instance's cell and place.

13. Metal-only change of release 1.5
====================================

13.1 Scope
----------

Release 1.5 fixes two faults of the released RTL on the routed base of release 1.4
(section 12) by a change of the metal layers alone. Every cell of the base, fill, taps
and spares included, keeps its master, place and orientation, and only wires and vias
change. Outline, pins, pin order, the power grid and the clock tree are the base's. The
950 MHz grade of release 1.3 and the layout of release 1.2 keep both faults, since the
grade has no spares and its fix would need new base masks.

The changed RTL stands in ``metal/`` (``next_select.sv`` and ``icache.sv``), listed
with the other files of release 1.4 in ``metal/files.f``. The stage scripts are
``flow/9_metal_patch.tcl`` and ``flow/9_metal_route.tcl``, the patch itself is
``flow/metal_patch.tcl``, and ``make metal`` builds the change in
``build/ifu_metal`` from the rebuilt base, which it identifies by the checksum of its
routed DEF.

13.2 Faults
-----------

The refill's restart is owed from the way-find miss on (section 2.6, step 5), and a
redirect, resteer or restart taken in the same cycle cancels it. The released RTL set
the flag ``refill_owed`` one cycle after the miss, from the registered
``refill_start``, so a drop in the miss cycle was overwritten at the next edge. When
the cancelled refill then returned a beat error, the next block that waited for a
refill was delivered with ``dec_access_fault`` and no valid slot, fetch stopped until
the next redirect, and that block's line was never requested. The flag is now set from
the miss itself, and the drop keeps priority.

The count of I-TLB responses owed to dropped requests (section 2.5) is four bits wide,
and the request port closed when the next count reached 15. A request taken in a cycle
is counted only one cycle later, so a request in flight could take the count from 15
to 0. Later responses were then paired with the wrong request, and a block could be
fetched with another page's PPN. The port now closes when the next count reaches 14,
and the count never passes 15.

A reading of every other file of the RTL for the same two patterns found no further
fault (section 13.7).

13.3 Netlist change
-------------------

A metal change can only reconnect cells that the base holds, so the patch is written by
hand in the routed netlist's own cells and nets. The stage confirms its scope first: it
synthesizes the changed RTL and simulates both netlists with shared random words, and
only the next-state functions of ``refill_owed`` and ``owed_ok`` differ. Their fan-in
cones hold 2,609 and 33 gates in the base, up to registers and ports.

==================  ==============================================================
Register            Change in the netlist
==================  ==============================================================
``refill_owed``     The spare AO22 ``spare_38_6`` takes ready and no drop (the net
                    ``_34674_``) with ``miss_start`` (``refill_start``'s D) or
                    ``refill_owed``, and drives the flop's D. The AO221 that drove D
                    before keeps its inputs, and its output is left open.
``owed_ok``         Input C of the AND4 ``_41424_``, which carried bit 0 of the next
                    count, is moved to the net of input A, so that the gate reads the
                    next count at 14 and 15.
==================  ==============================================================

Besides the AO221, the AND3 ``_51521_`` and the AND2 ``_51522_`` now drive only the
AO221's inputs, so three cells of the base are left without a load. Removing them
would change base masks, so they stay, and still switch with their inputs.

The AO22 is taken from the cluster whose free AO22 lies nearest, by the sum of
distances, to the four pins that it joins: cluster 38, whose AO22 stands 4.9 um to 6.0
um (Manhattan, centre to centre) from the flops and gates that it serves. No
cell is added, removed, moved or resized, and no flop is used, so the clock tree, the
scan chains and the test coverage stay as they were. The patched netlist is proved
equal to the synthesis of the changed RTL before any wire is drawn, and the stage stops
if the proof fails or is undecided.

A first form fed the AO22 from the old next state, the AO221's output. It cost that
path the AO22's 47 ps and left +24.5 ps of setup at SS in the flow's own timing, so the
AO221 was bypassed instead.

13.4 Wires and masks
--------------------

Eight nets change: the four that gain a load of the AO22 or the AND4, the AND4's old
input net, the AO22's output, the cluster's tie net, which loses four loads, and the
AO221's old output net, which goes. The router of a routed database also moves
neighbours and clock trunks, so the change is routed in a session of its own that reads
the patched DEF and holds every other net as special wiring, which the router never
moves. The changed nets are routed on M2 to M4 there, and their wiring alone is spliced
into the patched DEF. M4 is the lowest top layer that the router takes, since the
macros' pins stand on M4, and the eight nets need 38 um of wire.

The masks change on M1 to M4 and on the vias V1 to V3, M1 only by the landing pads of
new V1 vias. Every mask from V4 up is held, M6 to M9 among them with the clock trunks
and the supply mesh, and the sign-off's frozen check compares those layers with the
base. A first route on M2 to M5 changed M5 and V4 as well. The hand-off lists every GDS
layer that differs from release 1.4's by a layer-by-layer comparison, and fails if a
base layer differs.

13.5 Timing
-----------

The base signed off with +52.7 ps of setup at SS and +9.8 ps of hold at FF. The change
aims at no more than 5 ps of setup less, and at least +8 ps of hold, and any repair
would take spare buffers and rewiring alone. None was needed. The change keeps the
base's worst slacks, +52.7 ps and +9.8 ps (run signoff-16). The changed registers'
own slacks are listed below.

===============  ============  ============
Register         Setup at SS   Hold at FF
===============  ============  ============
``refill_owed``  +58.1 ps      +50.6 ps
``owed_ok``      +125.1 ps     +39.5 ps
===============  ============  ============

The path to ``refill_owed`` now runs from the I-TLB response through ``miss_start``
and the AO22, so the setup arcs of ``itlb_resp_ppn`` in the block's SS view rise by up
to 34.5 ps. The change costs no power that the sign-off resolves (117.8 mW, as the
base), and 18 um of signal wire.

13.6 Grade and release 1.2
--------------------------

The grade and release 1.2's layout keep both faults. The failing cases are those of the
directed tests (tb/README.rst, section 10). A fix there takes a new layout, or new base
masks.

13.7 RTL read for the same patterns
-----------------------------------

Every file of ``metal/files.f`` was read for a flag set from a delayed start that a
drop was meant to clear, and for a registered limit computed from a count that misses a
request in flight. Besides the two faults, 43 sites were judged safe, each for a reason
that the RTL or the interface gives. The same flag fault is also reached without a
redirect: a resteer's way-find whose tag misses restarts in the next cycle, which
drops the way-find in its miss cycle, and the fix covers it.

One site disagreed with section 2.9 as it stood. ``refill_flushed`` does not record a
flush taken in the miss cycle or in the ``refill_start`` cycle, so that line can end
the flush valid. No wrong instruction results, because the line's request leaves after
the flush is taken, but a block issued after the sweep then hits on it instead of
missing. Section 2.9 and the interface (section 4.3) now state this case, and the RTL
is left as it is (doc/design_review.rst, section 8).

14. Functional ECO on the 950 MHz grade
=======================================

14.1 Scope
----------

Release 1.6 brings the 950 MHz grade of release 1.3 (section 11) to the RTL of release
1.5, so that the grade no longer carries the two faults of section 13.2. The RTL is
``metal/files.f`` as released, and no new RTL is written. The grade has no spare cells,
so the change adds cells and changes base layers. It is made as a functional ECO on the
grade's routed database, as release 1.2 was on release 1.1's (section 10.3). The
outline, ports, pins, pin order, the place of every cell of the grade and the clock tree
stay, so the core's floorplan, abstract and clock budget need no change.

``make grade-eco`` builds the change in ``build/ifu_950_eco``. It starts from the grade
rebuilt by ``make GRADE=950`` and stops unless the grade's routed DEF has release 1.3's
sha256. The 850 MHz block of release 1.5 and release 1.2's layout are not touched.

14.2 Changed cones
------------------

The RTL of release 1.5 is synthesized with the grade's constraints (``IFU_GRADE=950``)
on the grade's first-pass floorplan, as the grade itself was. The grade's routed netlist
and this synthesis are simulated with the random words of one seed on every port and
register output, with registers matched by name. The stage stops unless the registers
whose next state differs are exactly ``refill_owed`` and ``owed_ok``, and stops on an
endpoint that the changed synthesis has and the grade lacks. Endpoints that the grade
alone has, such as the scan inputs, are left to the patch check of section 14.3. The
fan-in cones of the two registers hold 2,862 and 42 gates in the grade, up to registers,
macros and ports.

14.3 Patch
----------

The method of release 1.2, a patch computed from the changed synthesis by matching its
nets to the grade's with shared random words, was tried first. The support of
``refill_owed``'s cone has 686 variables, so its corner and deep patterns were cut to
one and two flipped variables to fit in memory, and in each of six attempts the deep
check found start nets matched wrongly (2 to 70 of them). No patch was written, so the
patch is written by hand in the grade's own cells and nets, found by querying its
netlist, as the metal change's was (section 13.3). It holds only for the grade that the
start check identifies.

==================  ==============================================================
Register            Change in the netlist
==================  ==============================================================
``refill_owed``     D is the AOI21 ``_61721_``, whose input B came from the AO32
                    ``_44410_`` (not owed and not ``refill_start``, or the reset
                    term). A new OAI21 gives B as not (owed or ``miss_start``)
                    and the reset term, from a new AND2 of ``_13368_`` (the tag
                    match, the latest input of ``miss_start``) with an AND3 of the
                    other three inputs of the AND4 ``_61668_``, an inverter of the
                    flop's QN and a NAND2 of the reset term. The AO32 is removed.
``owed_ok``         Input B of the AND4 ``_42232_``, which carried bit 0 of the next
                    count, is moved to the net of input A, so that the gate reads the
                    next count at 14 and 15.
==================  ==============================================================

The patch adds five cells and removes one, adds no flop, and touches no scan pin, so the
clock tree and the scan chains stay as they were. ``scripts/hand_patch.py`` checks it
before any layout work: the patched netlist must match the changed synthesis at every
endpoint under the words of two seeds, each new pin must be driven, and every start cell
that the patch leaves without a load must be one that it removes. These checks select
the patch, and the equivalence proof of section 14.4 judges it.

The removed cell is listed by name under ``except`` in the grade's sign-off
configuration, which ``make grade-fix-checks`` compares with the patch reports of both
ECOs (section 17).

14.4 Placement and repair
-------------------------

On the routed grade a free site must also be free of other nets' pins and wires, and the
rows around ``refill_owed``'s flop hold none. The legalizer moved a gate of a first patch
25 um from its place there. The new OAI21 therefore takes the site of the AO32 that it
replaces, which lies 3 um from the AOI21 and is no wider than the AO32, and is held there.
Every other new cell starts at the centroid of the placed pins on its nets, and
detailed placement puts it on the nearest free site while every start cell is locked.
The rows' sites and orientation keep the cells' rails on the grade's rails, and the
legalizer leaves the macros' halos and the tap columns free. The AND2 was moved 14.6 um
from its centroid. Fill and decap cells are removed first and placed again afterwards.

Repair runs on the changed nets alone, with placement estimates of the wires. Every
other net and every start cell is held with dont_touch, so repair may buffer a changed
net and size a new cell, and never resizes, moves or removes a start cell. The stage
fails if a start cell has moved or changed its master. Setup repair runs without buffer
removal and may take SLVT, as the grade's setup repair does, up to a margin of 45 ps.
Hold repair uses the flow's 10 ps margin with ``scan_en`` free.

The patched and repaired netlist is then proved equal to the changed RTL's synthesis,
with the scan chains stitched, before any wire is drawn. The stage stops unless the
proof ends with exit status 0, so a failed or undecided proof stops it. The sign-off
proves the final netlist again.

14.5 Routing
------------

Every net whose pins the patch or the repair changed loses its wire. These nets are
routed in a session of their own that reads the patched DEF and holds every other net
as special wiring, which the router never moves, as in section 13.4. The stage fails on
any router violation. Only the changed nets' wiring is spliced into the patched DEF,
and the splice fails on a net routed outside M1 to M7. The change's database is read
from the spliced DEF with the placement status and dont_touch of every cell and net
restored, which an own check compares with the patched database. The changed nets take
the block's signal layers, M2 to M7, since every clock wire is held while they are
routed and none can move. No clock net is a changed net, so the tree stays the grade's.

14.6 Timing aim
---------------

The grade signed off with +45.6 ps of setup at SS and +9.0 ps of hold at FF
(section 11.6). The change aims at setup at SS no more than 5 ps below +45.6 ps, and
at least +8 ps of hold at FF, both in the sign-off with the grade overlay. In the flow's
own timing the grade has +40.2 ps, and the path to ``refill_owed`` now starts at the
I-TLB response and passes the tag match, so its budget from ``_13368_`` to D is the
126 ps between the tag match's arrival (1,098 ps at SS) and the flop's required time
(1,224 ps). A first patch that took ``miss_start`` from the AND4 kept 8 ps there, and
the patch above keeps 42.6 ps in the flow's timing. The sign-off of that layout
(signoff-17) gives +45.2 ps of setup at SS and +9.0 ps of hold at FF, so both aims are
met (runs/grade-eco-1.rst). The ``itlb_resp_*`` input arcs of the grade's views move by
up to 3.9 ps (doc/integration.rst, section 16.3).

14.7 Views and masks
--------------------

The LEF must equal the grade's by checksum. The Liberty views and the timing SDC change
with the new paths. Since cells are added and removed, masks of the grade from the
front-end layers up may differ, and the hand-off's mask comparison lists every GDS
layer that differs from the grade's.

15. Derivative with 256x256 data macros
=======================================

15.1 Scope
----------

Release 1.7 lays out a derivative of the 850 MHz block whose 32 KB data array is four
``fakeram7_256x256`` macros, one for each way, in place of the eight ``fakeram_256x128``
macros. The function, ports, clocks, budgets, grade overlay and every target of this
specification stay as they are. The derivative drops into the core's floorplan in place
of the released block, so its ports, pins, pin order and outline are those of release
1.4's base (section 12), which the sign-off's frozen check compares. The level is
``ifu_wide_data``.

The derivative departs from the memories of the requirements and of section 3.2, which
it changes as listed below. Every other figure of this specification holds for it.

==================================  =====================  =====================
Item                                Block                  Derivative
==================================  =====================  =====================
Cache data macros                   8 x 256x128            4 x 256x256
Macros as placed                    20                     16
Loop macros (section 2.2)           14                     10
Drop estimate of a data macro       4 mW                   8 mW
==================================  =====================  =====================

The requirements count every macro other than a 256x128 as 1.5 mW. The derivative's
limits count each 256x256 macro as 8 mW, the two 256x128 macros that it replaces, and
the sign-off's drop check takes the macro power from those limits.

The RTL is release 1.5's (``metal/files.f``) file for file, with two files replaced in
``wide/files.f``: the data array's wrapper (``wide/sram_256x256.sv``) and the cache
unit that instantiates it (``wide/icache.sv``). ``make BASE=wide`` builds the derivative
in ``build/ifu_wide_data`` with the stage scripts, constraints and spare cells of the
base. Its own settings stand at the end of ``flow/settings.tcl``. The grade overlay
names the macros that it derates, so the derivative takes an overlay of its own,
``constraints/grade_overlay_wide.sdc``, written by the same script from its RTL list.

The derivative's abstract keeps the block's size, obstructions, signal pins and supply
shapes on M8 and M9. Its supply pins also carry the block's own grid on M1 to M7, whose
rails and macro straps follow the macros, so its LEF cannot equal release 1.5's by
checksum. That target stays open in tb/pending, and an own check holds every other part
of the LEF to release 1.5's.

15.2 Data array
---------------

Each row of a 256x256 macro holds one 32-byte block of its way, and two rows make a
64-byte line. The index (``VA[12:5]``) and the way are those of section 3.2, so the
tags, the NLP and the predictors are unchanged. The macros of the derivative are listed
below.

==================  =====  ===================  ==============  ===============================
Use                 Count  Kit macro            Size (um)       Word
==================  =====  ===================  ==============  ===============================
Cache data          4      fakeram7_256x256     33.25 x 84.0    way w: entry ``VA[12:5]``
Cache tags          2      fakeram7_128x64      16.72 x 21.6    ways 0, 1 and ways 2, 3
NLP                 4      fakeram7_256x32      8.36 x 42.0     one a way, entry ``VA[12:5]``
BTB                 4      fakeram7_128x64      16.72 x 21.6    one a way, entry ``VA[11:5]``
Direction counters  2      fakeram7_256x32      8.36 x 42.0     512 rows of 16 counters
==================  =====  ===================  ==============  ===============================

The 256x256 macro has the pins, the timing and the typical-only view of the 256x128
macro at twice the word width (clock to output 218 ps, setup and hold 50 ps), and its
model in ``models/`` follows the same rules (section 3.2). A refill beat is written into
the one macro of the victim way. The 256-bit way mux selects among the four macros' read
data by the way register, as before, and has one macro for each way. In a normal access
the data macro, the tag macro and the NLP macro of the predicted way are enabled, one
of each.

The NLP loop now drives the address and enable pins of 10 macros (4 data, 2 tag and
4 NLP) in place of 14. Each address bit of the data array has 4 macro loads in place
of 8, and each data enable has one.

15.3 Pin edges and channels
---------------------------

Every pin of the 256x256 macro lies on one long edge on M4: 256 read data pins in the
lower 36.8 um, 256 write data pins above them, then the 8 address pins and the write,
enable and clock pins at the top. The pitch is 0.144 um, a pin on every third M4 track
(0.048 um), against every sixth on the 256x128 macro. The pin edges of the two layouts
are compared below.

=========================================  ===============  ===============
Figure                                     256x128 pair     256x256 pair
=========================================  ===============  ===============
Signal pins on one edge                    267              523
Pin pitch (um)                             0.288            0.144
M4 tracks for each pin                     6                3
Pins facing one channel in one row         534              1,046
Channel width (um)                         10.8             21.6
Pins in one row per um of channel          49.4             48.4
Vertical tracks in the channel, M5 / M7    225 / 168        450 / 337
=========================================  ===============  ===============

The macros face each other in pairs, as in the base, because the pins on one edge are
then reached from a channel shared by two macros, and each bit's pins of the two ways
stand at the same height. The channel is twice the base's, 21.6 um (four pitches of
the core's M5 straps, 5.4 um), so that its pins per um of width are those of the base's
channels.

A bit of the way mux joins the two ways of the lower row with the two of the upper row,
whose pins lie 90.5 um above in the same channel. The partial mux of one row and the
refill write data of the other cross the gap between the rows: about 512 nets, with some
20 of address, enable and clock, against about 760 M5 and M7 tracks that the straps
leave in the channel (70%). M3, whose 600 tracks serve the cells' pins first, takes the
rest. The base's channels carry fewer such nets, since each row held one half of every
way. The global routes of the placement trial (runs/wide-1.rst) cross the gap in the
channel with 724 nets, on 372 of 540 M3 tracks, 233 of 405 on M5 and 181 of 304 on M7,
against 358 nets in the base's two channels, and leave no overflow.

Between the 1.08 um halos, each pin edge keeps a strip of 4.32 um for hold buffers, as
in the block (section 6), at the density of section 12.3 through global placement. A
pin edge of the derivative carries 266 macro inputs (wd_in, addr_in, we_in, ce_in)
against 138 on a 256x128 macro, so the strip alone would give each input half the
room. The middle 10.8 um of the channel is therefore held to a density of 20% through
global placement too, and an edge's hold room reaches half the channel (9.72 um). The
floorplan check counts the free row area within that depth of each pin edge and needs
room for five hold buffers (``BUFx2``) at every input. The middle holds the partial way
muxes and the F2 block register, about 130 um2 (256 partial muxes and final gates, 256
scan flops), under a tenth of its 1,800 um2 of rows. A first placement with the middle
free let the return stack's 592 registers take it, away from the FTQ, and the predictor
paths failed on global routes (runs/wide-1.rst).

15.4 Floorplan
--------------

The floorplan is that of section 6 with the data array of two rows of facing pairs:
ways 0 and 1 in the lower row and ways 2 and 3 in the upper row, each row's western macro
placed MY with its pins east and its eastern macro R0 with its pins west. The decode
band keeps its 45 um in the west. The way mux and the F2 block register stand in the
channel, and the F2 block runs west to the F3 and F4 registers and the queue in the
decode band through the gap between the western macros (M2 and M4) and over them on
M6, since the macros block M1 to M4 only. The beat register stays in the east band
with the refill logic, as in the block. The NLP, tag, BTB and counter columns keep
their order east of the array and move 0.38 um west, since the array is that much
narrower. The gap between the data rows is 8.64 um, against 6.48 um in the block, and
the western NLP pair and the predictor stacks below it rise with the upper row. On the
block's gap, the routes of the first layout detoured where the gap runs on through the
western NLP column, and the layout missed the slew limit on one net (runs/wide-2.rst).
The data macros' places, in um from the die's lower left corner, are listed below.

=====================  ===========  ======  ======
Macro                  Orientation  x       y
=====================  ===========  ======  ======
way 0 (lower, west)    MY           47.16   8.64
way 1 (lower, east)    R0           102.01  8.64
way 2 (upper, west)    MY           47.16   101.28
way 3 (upper, east)    R0           102.01  101.28
=====================  ===========  ======  ======

The loop centre stays between the NLP columns, level with the midpoint of the two rows
of data address pins (150.64, 134.40 um). The farthest pin of the loop, way 2's
``ce_in``, lies 121 um (Manhattan) from it, against 136 um in the base, since the
array's pins now stand in one channel nearer the middle. Macro area is 15,446 um2
against 15,510 um2, and synthesis gives a little less cell area, so the utilization at
the floorplan on the frozen core (202.77 um) is 51.58% against the base's 51.98%.

15.5 Power grid and drop
------------------------

The grid is that of section 7, and the macro grid takes the 256x256 macros with the
others. For the drop, each 256x256 macro counts as 8 mW, as the two 256x128 macros that
it replaces, so the macros total 50 mW as in the base, over the same area of the array.
The macro grid's M5 straps, at a pitch of 4.32 um for each net, number seven for VDD
and eight for VSS over a 256x256 macro, against four and four over a 256x128 macro, so
a VDD strap carries 1.14 mW against 1.0 mW. The base's drop of 1.59% (signoff-15),
scaled by that ratio, gives 1.8% at most, under the 2% limit, and the sign-off measures
it.

15.6 Spare cells
----------------

The spares follow section 12.3 with the same mix, share, cover and tie-off: about 2%
of the logic cells, each logic cell within 25 um of a complete cluster, and every spare
fixed from the last global placement on. The 21.6 um channel has room for clusters
between its hold-buffer strips, where the base's 10.8 um channels had none. Along the
channel's 175 um, a cluster covers about 40 um, so the cover places several there.

15.7 Budgets and size
---------------------

The budgets at SS with the grade overlay are those of section 9.1, since the macros'
timing is unchanged. The two paths that the data array sets are derived below.

==============  =================================================================  ========
Path            Derivation                                                         Logic
==============  =================================================================  ========
NLP loop        as section 9.1, to 10 macro pins with the farthest at 121 um       710 ps
Data to F2      1,176 - 35 uncertainty - 251 macro clock to output (218 x 1.15)    725 ps
                - 30 setup - 25 skew - 38 derate on unshared clock branches
                = 797 ps, divided by 1.10
==============  =================================================================  ========

The macros' clock and the F2 register's stand below different root gates, so the skew
is the tree's bound and the unshared branches carry the derate of the loop. The data
path holds two levels of the way mux and about 90 um of wire between the rows, so it
keeps a wide margin. The logic is that of the
block at FTQ depth 21 with four macros fewer, so synthesis gives about 33,800 cells and
the routed layout about 49,500 placed cells with its spares, as the base (signoff-15:
49,444).

15.8 Verification
-----------------

The derivative's sign-off carries the two faults of section 13.2 on its own RTL list.
Each fault puts release 1.4's line back into the file that ``wide/files.f`` names, and
the eight directed runs on the derivative's RTL must then fail. The flag
``refill_owed`` is set from ``refill_start`` again in the next-set select, which is
release 1.5's file and takes the block's patch. The I-TLB request closes at 15 owed
responses again in the derivative's own cache unit (``wide/icache.sv``), since the
block's patch of its cache unit changes a file that the derivative does not read.

In run faults-wide-1 the faults check caught both faults. The refill fault failed three
of the eight runs and the count fault four, and the unpatched copy passed all eight.
The check was also seen failing on a patch that only rewords a comment, on the block's
patch of its own cache unit, and on a fault whose expected line was wrong.

16. Derivative on a tall outline
================================

16.1 Scope
----------

Release 1.8 lays out the 850 MHz block anew for a core variant whose floorplan gives
the fetch unit a slot of the same area but one and a half times as tall as it is wide.
The RTL is release 1.5's (``metal/files.f``), and the function, clocks, budgets, grade
overlay and every target of this specification stay as they are. Every port keeps the
edge that it has in release 1.4's base and its order along that edge, which the
sign-off's frozen check compares. The places of the pins, the outline, the grid and the
tree are new. The level is ``ifu_tall``, and ``make BASE=tall`` builds it in
``build/ifu_tall`` with the stage scripts, constraints and spare cells of the base.

The outline's own targets are listed below.

==================================  ===============================  ====================
Item                                Target                           Block
==================================  ===============================  ====================
Die height over width               1.5 within 2% (1.47 to 1.53)     1.0
Die area                            at most 43,700 um2               42,886 um2
Utilization at the floorplan        52% within 1 point               51.98%
Pins                                released edge and order          placed by the flow
==================================  ===============================  ====================

16.2 Outline
------------

The core area is the cell, tap and macro area divided by 0.52, as in section 6. With
die height over width *a* and the margin *m* of 2.16 um on every side, the core's height
is *a* times its width plus 2 *m* (*a* - 1), and the width follows from the quadratic
for the core area. The width is snapped to the site (0.054 um) and the height to the
row (0.27 um). The synthesis gives 5,595 um2 of cells and 259 um2 of taps, so the
core is 164.75 x 249.21 um, the die 169.07 x 253.53 um, the ratio 1.500 and the die area
42,865 um2, and utilization at the floorplan is 52.03%.

The core is 38.0 um narrower and 46.4 um taller than the block's. The data array of
section 6 (two rows of four 256x128 macros, 88.48 x 174.48 um) keeps its shape, since
its channels follow from the macros' pin counts. With a decode band of nearly the block's
row area the east band is 41.7 um wide, against 69.3 um in the block, which holds the NLP
columns and the tags but not the predictor stacks beside them. The BTB and counter
macros therefore leave the east band for a row of their own along the south edge.

16.3 Pins
---------

Every pin keeps its released layer and shape: M4 on the west and east edges, M5 on the
south and north edges, and ``clk`` on M7. A pin moves along its edge in proportion to
the edge's length, so each group stays in front of the logic that it faces, and lands
on the first track of its layer that lies at least two tracks (0.096 um) past its
neighbour, the released minimum pitch. ``clk`` moves to the loop centre's x, as in
section 8, which passes the proportional place of the next scan port (139.2 um), so that
port stands two tracks east of ``clk``. The order along each edge is therefore the
released order, and the floorplan check holds it. The edges are
compared below.

==============  =====  =============  ===========================  ===========================
Edge            Pins   Length (um)    Released span (um)           Tall span (um)
==============  =====  =============  ===========================  ===========================
West (dec)      348    253.53         30.4 to 101.7                114.0 to 201.2
East (rfl,      354    253.53         48.5 to 173.2                59.4 to 212.0
itlb)
South (bru)     111    169.07         135.7 to 190.3               110.8 to 155.3
North (ahb,     96     169.07         3.0 to 197.0                 2.5 to 160.9
scan, clocks)
==============  =====  =============  ===========================  ===========================

The west and east edges gain 22% in length, so their pins spread. The decode pins then
move 76.7 um north along the west edge, in their order, so that their middle stands
level with the data array's, where the way mux converges. In their proportional places
(37 to 124 um) they lay low against the array, and the path from ``dec_ready`` to the
next-set select at the loop centre ran about 215 um through a deep cone. It became the
worst decode input only under the derates, which left the Liberty view 3 to 5 ps
optimistic, against the 2 ps that the view check allows (runs/tall-2.rst). On the south and north
edges the proportional pitch of a packed group falls to 0.078 um, under two tracks, so
those groups keep 0.096 um and grow by up to 2 um. On the east edge the refill beat
pins lie at 59 to 103 um, and the I-TLB pins at 135 to 138 um and 170 to 212 um, among
the refill request pins.

16.4 Floorplan
--------------

The regions follow the data flow as in section 6, with the predictors moved, as listed
below.

================  ============================================  ==========================================
Region            Place                                         Contents
================  ============================================  ==========================================
Fetch output      west band, 34.56 um wide (94% of the          way mux tail, predecode, queue, decode
                  block's row area)                             register
Data array        two rows of four data macros hanging from     partial way muxes in the shared channels
                  the north edge, 6.71 um below it
Loop centre       east of the array, at the midpoint of the     F0 select, position registers, NLP macros,
                  two rows of data address pins                 root clock gates
Tag and refill    east band, tags below the NLP columns         tag macros, I-TLB request and verify,
                                                                refill registers
Predictor         south row, under the branch unit's pins       BTB and counter macros, FTQ, return stack,
                                                                F3 check, branch-unit registers
Control           north-west, above the decode band             AHB slave, synchronisers, counters, scan
================  ============================================  ==========================================

The array hangs from the north edge, with its top on a row boundary, so that the
predictor row sits on the south edge under the ``bru_`` pins, which the linear move puts
at 111 to 155 um over the BTB pairs, with the counter pair west of them. The decode pins
face the array from 114 to 201 um (section 16.3). The NLP columns stand as in section 6: the western pair
level with the upper data row, the eastern pair meeting at the loop centre's height,
the 14.04 um loop channel between them. The tags hang from the eastern NLP column, 0.54
um below it, with their pins west to a 10.8 um strip beside the array's east edge, as in
the block, and the first I-TLB pins east of them. The BTB stacks face a 10.8 um channel
in line with that strip, and the counter pair, which stood on the BTB stacks in the
block, faces a channel of its own west of them, back to back with the western stack,
since the row has about 66 um of height under the array against 86.8 um for the
block's stacks. Every macro is placed R0 or MY. The places of the routed layout, in um from the
die's lower left corner, are listed below.

=========================  ============  ==============================  ==============
Macro                      Orientation   x                               y
=========================  ============  ==============================  ==============
Data ways 0 to 3, lower    MY R0 MY R0   36.72, 64.24, 80.96, 108.48     70.18
Data ways 0 to 3, upper    MY R0 MY R0   36.72, 64.24, 80.96, 108.48     160.66
NLP ways 0, 1              MY            125.20                          160.66, 202.66
NLP ways 2, 3              R0            147.60                          151.82, 193.82
Tags 0, 1                  R0            136.00                          107.52, 129.70
BTB ways 0, 1              MY            108.48                          3.26, 25.39
BTB ways 2, 3              R0            136.00                          3.26, 25.39
Counters 0, 1              MY, R0        80.96, 100.12                   3.26
=========================  ============  ==============================  ==============

The loop centre lies at (140.58, 193.79) um. The farthest loop pin, way 0's upper
``ce_in``, lies about 137 um (Manhattan) from it, against 136 um in the block, and the
tags' address pins lie 44 to 66 um below it, against 2 to 20 um. The F3 check sits in
the rows between the predictor row (top at 47.0 um) and the lower data row (70.2 um),
about 135 um from the loop centre, against about 80 um in the block.

One alternative keeps the array on the south edge as in the block and puts the
predictor row on the north edge. Its loop centre lies 62 um lower, nearer the F3 check,
but the BTB writes then cross the whole height from the ``bru_`` pins, and the FTQ
stretches between the F3 check in the north and the branch unit's registers in the
south. The placement trial measures both (section 16.8).

16.5 Channels and hold room
---------------------------

Every channel is that of section 6 for the same macros: 1.08 um halos and a 4.32 um
strip in front of each pin edge for hold buffers, held to 40% in global placement as in
section 12.3. The channels are listed below.

==================  =======  ==========================  ================
Channel             Width    Pins facing it              Length (um)
==================  =======  ==========================  ================
Data (4)            10.8 um  534 (two 256x128 edges)     84.0 each row
Loop                14.04    300 (four NLP edges)        about 92
Tag strip           10.8     276 (two tag edges)         43.7
BTB                 10.8     552 (four BTB edges)        43.7
Counter             10.8     150 (two counter edges)     42.0
==================  =======  ==========================  ================

The counter channel's width comes from the two halos and the two hold strips, since
each counter macro has 42 inputs, though it carries only 3.6 pins a um. The
floorplan check holds five ``BUFx2`` hold buffers of room at every macro input.

16.6 Power grid and drop
------------------------

The grid is that of section 7 over the new outline, with the macro grid and feed
points on the 50 um bump lattice of section 7, and with M7 straps at 10.8 um, half the
block's pitch. The first layout on the block's pitch dropped 2.39% of VDD at a clock
leaf in the loop channel, whose 14 um held one M7 strap, and at half the pitch every
point of the rows lies within 5.4 um of an M7 strap (runs/tall-2.rst). The lattice
gives 35 bump positions for each net on the taller core. Laid from the core's lower left
corner as in the block, it would leave the top and east edges up to 46 um from a point
of one net, against 28 um in the block, so it is centred on the core, which leaves 35 um
at worst. The
committed ``signoff/ifu_tall.sources.toml`` is the grid stage's file, and the sign-off's
rebuilt check holds the two equal. The cells draw the block's power over the block's
area and the macros count 50 mW as in section 7, but the distance to the feed points
grows at the edges, so the drop is measured on each placement by the stage's early
estimate and on the routed layout by the sign-off.

16.7 Clock
----------

``clk`` enters on the north edge above the loop centre, 59.7 um above it against 75 um
in the block, and the trunk on M6 and M7 runs down to the root gates at the loop centre,
as in section 8. The farthest sink, in the south-west corner, lies about 330 um
(Manhattan) from the root gates against about 279 um in the block, so the tree may need
one buffer stage more. The base's insertion delay was 323.3 ps at SS (signoff-15),
against the 325 ps that the reserve of section 9.2 allows, so one stage more would
exceed the 350 ps cap. The tree is therefore built from the start with the 950 MHz
grade's settings (section 11): upper levels to a 41 ps slew, which saved one level
there, and the predictor macros' clock buffers on branches of their own.

16.8 Budgets and trial
----------------------

The budgets at SS with the grade overlay are those of section 9.1. The worst slack of
each path class on the global routes of release 1.4's base (runs/wide-1.rst, column
Base) and the estimate for the tall floorplan, at about 0.3 ps of buffered wire for each um that the class gains, are
listed below. The placement trial (runs/tall-1.rst) measures each class at placement and
on global routes, and a class more than 59 ps (5% of the period) below the base's with
its cause in the floorplan, or any class below 0 ps, changes the floorplan before
routing.

======================  ===========  ==============================================  ==========
Class                   Base (ps)    Change in the tall floorplan                    Estimate
======================  ===========  ==============================================  ==========
NLP loop                +399.6       farthest pin 137 um against 136 um              +399
Data and tag address    +315.9       tag pins 44 um farther from the loop centre     +303
Refill write            +580.9       beat pins 40 um south of the lower row's        +569
                                     write pins
Other macro inputs      +280.9       BTB and counter addresses about 60 um farther   +263
                                     from the position registers (151 to 189 um)
Redirect input          +75.6        registered at the pins, as in the block         +75
Refill input            +187.2       as in the block                                 +187
I-TLB input             +39.2        38 um less to the queue in the decode band      +50
Decode ready            +339.2       as in the block                                 +339
Decode output           +235.8       as in the block                                 +236
I-TLB output            +191.7       pins beside the loop centre's height            +192
AHB registers           +341.0       as in the block                                 +341
FTQ                     +82.5        with the F3 check and branch registers in the   +80
                                     south row
Predictors              +124.7       counter data 27 um from the BTB channel         +117
F2 to F4 check          +69.1        decode band 10 um narrower                      +69
Next select             +43.5        F3 check 55 um farther from the loop centre     +27
From the data macros    +577.3       as in the block                                 +577
======================  ===========  ==============================================  ==========

Repair works to 55 ps of setup slack and 13 ps of hold slack, the aims of +50 ps at SS
and +8 ps at FF with the few ps that the last extraction moves them, since the block's
margins of 15 and 10 ps left the second layout at +37.6 ps and the first at +9.5 ps.

The next-select class is the closest: its worst paths run from the F3 check's resteer
to the position registers at the loop centre. The logic is the block's at FTQ depth 21,
so synthesis gives about 33,800 cells and the routed layout about 49,500 placed cells
with its spares, as the base (signoff-15: 49,444).

17. Release 1.9: way-find mark and dropped counter reads
========================================================

17.1 Scope
----------

Release 1.9 brings every delivered layout to the RTL of ``fix/``: the way-find mark of
section 2.5 and the dropped-read mark of section 4. The changed files are
``next_select.sv``, ``address_check.sv``, ``icache.sv``, ``ahb_registers.sv`` and
``ifu.sv``, listed with the unchanged files in ``fix/files.f``. The 256x256 derivative
reads ``fix/wide/files.f``, with its own cache unit ``fix/wide/icache.sv``, which
differs from ``fix/icache.sv`` in the data macros alone. Each layout takes the change
as listed below.

==============  =============================================  ==========================
Layout          Change                                         Start
==============  =============================================  ==========================
ifu_metal       second metal-only change, spare cells only     release 1.5's metal change
ifu_950_eco     second functional ECO, new cells in gaps       release 1.6's ECO
ifu_wide_data   laid out anew from ``fix/wide/files.f``        none, settings unchanged
ifu_tall        laid out anew from ``fix/files.f``             none, settings unchanged
==============  =============================================  ==========================

The two ECOs keep every cell of their start in place, so their outline, pins, grid,
clock tree and abstract stay those of their start. The two derivatives keep their
floorplan settings, so only the placement that the changed netlist gives moves.

17.2 Logic
----------

The change adds six registers, all on the free ``clk``, and a few gates. The way-find
mark is one register in F1 and one in the saved position, both reset with the core,
and three in F2 to F4. The dropped-read mark is one register on the core side of the
AHB slave.

========================  ===================================================================
Signal                    Next state or function
========================  ===================================================================
``f1_found_mark``         1 for the block issued in a way-find compare cycle, and for a
                          saved position issued with ``saved_found`` at 1; else 0
``saved_found``           1 after a compare cycle with no tag write, then kept only while
                          the saved position is valid and no tag is written, so it is 0
                          for every position that F0 saves in RUN
``f2`` to ``f4_found``    the mark of the stage before
``verify_deliver``        also 1 for a live F4 block with the mark and a valid tag read
                          with correct parity
``counter_dropped``       ``take_baseline`` when a new counter request arrives
``counter_refused``       a finished counter read whose mark is set: ERROR, as when
                          ``core_running`` has fallen
========================  ===================================================================

17.3 Timing
-----------

The mark reaches ``verify_deliver`` from a register, early in the cycle, so it should
join the F4 result after the late I-TLB compare at the last gate and add no level to
the path from ``itlb_resp_ppn``. The two derivatives are synthesized with it. In the
metal-only change no start cell can take a new input, so the mark joins through a
spare gate after the F4 result, which adds a level and the wire to its cluster, and the
``itlb_resp_`` arcs of the views move. The two ECOs aim at no setup slack below 0 ps at
SS, as close to their start's as the gates allow, and at +8 ps of hold at FF, and their
records give the cost on the F4 path. ``f1_found_mark`` and ``saved_found`` come from
the restart state register and the registered tag write, not from the I-TLB response.
The other marks are register to register and need only hold margin at FF. Every new
flop of an ECO is clocked from a leaf of ``clk`` that no clock gate stops, and is listed
as a new sink of the tree. ``counter_dropped`` crosses into ``hclk`` without a synchroniser, as
the held counter value does. It is loaded one ``clk`` cycle before the acknowledge
toggles, and the bus side reads it only after the acknowledge has passed its two-flop
synchroniser, so the existing bound of one core period on every path between the
clocks keeps it stable when it is read. The sign-off lists it as a qualified crossing.

17.4 Verification
-----------------

The locked bench runs unchanged on ``fix/files.f`` and ``fix/wide/files.f`` at FTQ
depths 12, 21 and 24. Its redirect check still sees the block's own request at E5,
because the F3 request is still made. Two directed tests cover the change.
``tests/itlb_rhythm`` drives an I-TLB that refuses in one cycle of seven at each phase,
one that takes one request in three, and one that walks on every request with latencies
of 2 to 6 cycles, and requires blocks to reach decode in each. ``tests/counter_reset``
runs the AHB slave alone, gives the ``core_running`` crossing one more ``hclk`` cycle
than the acknowledge, and requires ERROR for every counter read that the core side did
not take. Both must stop at their fault line on release 1.8's RTL and pass on the
changed RTL and on each routed netlist.
