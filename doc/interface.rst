.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of the ifu block
.. ===========================================================================

=========================================
Hairstreak IFU: ports and registers
=========================================

This is version 1.3 of the interface, which release 1.9 of the block implements. The
versions are listed in section 5.

1. Conventions
==============

The block ``ifu`` has two clocks. Every port but the AHB-Lite slave and ``hclk``,
``hresetn`` belongs to ``clk``. A transfer on a valid/ready interface completes at a
rising edge of its clock where both valid and ready are 1. Virtual addresses are 39 bits
(Sv39), physical addresses 40 bits, and instructions are 32 bits and 4-byte aligned. A
fetch block is the aligned 32-byte group ``VA[38:5]`` of eight slots, and slot ``s``
holds the instruction at ``{VA[38:5], s, 2'b00}``.

The parameter ``FTQ_DEPTH`` (12 to 24, default 21) sets the number of fetch target
queue entries. FTQ identifiers are 5 bits wide for every depth and count from 0 to
``FTQ_DEPTH - 1``, wrapping to 0. The first block after a core reset gets identifier 0.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============  ===  =====  ==================================================
Port          Dir  Width  Function
============  ===  =====  ==================================================
clk           in   1      core clock, 850 MHz, or 950 MHz in the faster grade
rst_n         in   1      core reset, active low, asynchronous assertion
hclk          in   1      fabric clock for the AHB-Lite slave, 500 MHz
hresetn       in   1      fabric reset, active low, asynchronous assertion
scan_en       in   1      scan shift enable; 0 in functional mode
scan_in       in   8      scan chain inputs, chain ``i`` on bit ``i``
scan_out      out  8      scan chain outputs; tied to 0 until chains are stitched
============  ===  =====  ==================================================

2.2 Decode out (``dec_``, west edge)
------------------------------------

One fetch block is handed to decode in each transfer. The decode ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Function
===================  ===  =====  ==========================================================
dec_valid            out  1      a block is offered
dec_ready            in   1      decode takes the block
dec_pc               out  34     block address ``VA[38:5]``
dec_slot_valid       out  8      bit ``s`` set for each slot that belongs to the stream
dec_instr            out  256    slot ``s`` in bits ``32*s+31 : 32*s``
dec_ftq_id           out  5      FTQ entry of the block
dec_pred_taken       out  1      the block ends in a predicted-taken control transfer
dec_pred_slot        out  3      last valid slot (the exit slot)
dec_pred_target      out  37     predicted address ``VA[38:2]`` of the next instruction
dec_page_fault       out  1      the I-TLB refused the block's page
dec_access_fault     out  1      the refill of the block's line returned an error
===================  ===  =====  ==========================================================

``dec_slot_valid`` holds the slots from the entry slot up to and including
``dec_pred_slot``. A block with either fault bit set has ``dec_slot_valid`` equal to 0;
fetch then stops until the next redirect. ``dec_pred_target`` is the address that fetch
continues at: the target of the exit instruction when ``dec_pred_taken`` is 1, else the
first slot of the following block.

2.3 Branch unit in (``bru_``, south edge)
-----------------------------------------

The branch unit sends redirects and updates. Their ports are listed below.

=====================  ===  =====  ======================================================
Port                   Dir  Width  Function
=====================  ===  =====  ======================================================
bru_redirect_valid     in   1      a redirect is offered
bru_redirect_ready     out  1      the block takes redirects
bru_redirect_pc        in   37     address ``VA[38:2]`` at which fetch continues
bru_redirect_ftq_id    in   5      FTQ entry of the resolving instruction
bru_redirect_slot      in   3      slot of the resolving instruction in that entry
bru_redirect_taken     in   1      the resolving instruction transferred control
bru_redirect_call      in   1      the resolving instruction is a call
bru_redirect_ret       in   1      the resolving instruction is a return
bru_update_valid       in   1      an update is offered
bru_update_ready       out  1      the block takes updates
bru_update_cond_mask   in   8      slots that hold an executed conditional branch
bru_update_taken_mask  in   8      of those, the taken ones
bru_update_exit_valid  in   1      the block left by a taken control transfer
bru_update_exit_slot   in   3      slot of that transfer
bru_update_exit_kind   in   2      0 conditional, 1 direct jump, 2 indirect jump, 3 return
bru_update_target      in   37     its target ``VA[38:2]``
=====================  ===  =====  ======================================================

A redirect names the FTQ entry ``k`` and slot ``s`` of an instruction that has resolved
differently from the prediction, or that traps. Entry ``k`` stays allocated with its
slots up to ``s``. Every entry younger than ``k`` is released, and fetch continues at
``bru_redirect_pc``. The global history becomes entry ``k``'s history shifted by
``bru_redirect_taken``. The return stack takes entry ``k``'s pointer and top, then pushes
the address of slot ``s`` + 1 when ``bru_redirect_call`` is 1, or else pops when
``bru_redirect_ret`` is 1. Redirects may arrive in any order of age. Entry ``k`` must
be one that decode has taken and that no update has released yet, so ``k`` is below
``FTQ_DEPTH``. For a larger ``k`` the block reads entry 0, and the identifiers and
restores that follow are not specified until a core reset.

The branch unit sends exactly one update for every FTQ entry, in allocation order, when
the block commits, whether or not the block holds a branch. The update releases the
oldest entry. It may be taken at the edge of a redirect that names its entry, or at a
later edge, but never before: a redirect names only entries that no update has
released at an earlier edge. If an update is taken at an earlier edge than a redirect
that names its entry, the restore finds the entry released, the younger entries stay
allocated, and the identifiers and updates that follow are not specified until a core
reset. The outcome of both at one edge is given in section 4.3.
The update trains the direction counters with each executed conditional branch
and, for a taken indirect jump that the block did not predict taken at that slot with that
target, writes the BTB.

An exception or an interrupt is sent as a redirect that names the entry and slot of the
instruction that traps or is interrupted, with ``bru_redirect_taken`` at 1 and the
handler's address. That entry stays allocated, like any entry that a redirect names, and
gets its update when the trap is taken, at the edge of the redirect or later, even
though the trapping instruction does not commit. This update holds only the conditional branches before the trapping slot and has
``bru_update_exit_valid`` at 0. A block delivered with a fault bit traps in this way at
its entry slot, so its update has both masks at 0. The queue therefore never keeps an
entry that no update will release.

``bru_redirect_ready`` is 1 from the end of the initialisation sweep on, and 0 during a
core reset. ``bru_update_ready`` is 0 while a predictor write waits in either of the two
write buffers (section 4.3), which lasts at most three cycles.

2.4 I-TLB (``itlb_req_``, ``itlb_resp_``, east edge)
----------------------------------------------------

The I-TLB translates the page of each block. Its ports are listed below.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
itlb_req_valid     out  1      a translation is requested
itlb_req_ready     in   1      the I-TLB takes the request
itlb_req_vpn       out  27     virtual page ``VA[38:12]``
itlb_resp_valid    in   1      a response is present; the block always takes it
itlb_resp_ppn      in   28     physical page ``PA[39:12]``
itlb_resp_fault    in   1      the page may not be fetched
=================  ===  =====  ==========================================================

The I-TLB gives exactly one response for every accepted request, in request order, one
cycle after acceptance on a hit and later after a walk. There is no ready on the
response. The block keeps count of responses that it still owes, to dropped blocks and
to blocks that did not wait for them, and drops them when they arrive. No more than 15 responses are ever outstanding, and
``itlb_req_valid`` may stay low while 14 or more are owed. ``itlb_req_ready`` may be 0 in
any cycle, for any number of cycles.

The block asks for two kinds of translation, and treats a request that is not taken as
listed below.

=====================  ============================================================
Request                Not taken (``itlb_req_ready`` at 0)
=====================  ============================================================
restart lookup         ``itlb_req_valid`` stays 1 with the same page until the
                       request is taken. It falls without a transfer only when a
                       redirect, resteer or way restart replaces the restart, while
                       a flush sweep runs, or while 14 or more responses are owed.
block check (F3)       offered in one cycle only and not held. In the next cycle
                       ``itlb_req_valid`` carries the next request, if there is one,
                       and no response is owed for the refused one.
=====================  ============================================================

A restart lookup is made for the block at a redirect target or restart address, and
its response is compared with all four tags of the block's set. The block check is
made for every block, the restarted block included, when it reaches F3. A block that a
restart lookup found is delivered on that lookup's translation, whether or not the
response to its own check has come, and a response that comes later is dropped as
owed. Every other block needs the response to its check one cycle after acceptance,
and a block whose check is refused or answered later is restarted at its own address.
A check answered with a fault stops fetch at its block in either case.

2.5 Refill (``rfl_``, east edge)
--------------------------------

The refill ports carry the miss request out and the line back. They are listed below.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
rfl_req_valid      out  1      a line is requested
rfl_req_ready      in   1      the memory side takes the request
rfl_req_paddr      out  34     physical line address ``PA[39:6]``
rfl_beat_valid     in   1      a beat is offered
rfl_beat_ready     out  1      the block takes the beat
rfl_beat_data      in   256    32 bytes of the line, beat 0 first (bytes 0 to 31)
rfl_beat_error     in   1      the memory side could not read this beat
=================  ===  =====  ==========================================================

At most one line is requested at a time. ``rfl_req_valid`` stays 1 with the same
``rfl_req_paddr`` until the memory side takes the request. The memory side returns
exactly two beats for it, in order. ``rfl_beat_ready`` is 0 outside a refill and while
the victim line is being invalidated.

2.6 AHB-Lite slave (``ahb_``, north edge)
-----------------------------------------

The AHB-Lite slave decodes only the address bits listed below, and takes 32-bit
transfers.

==============  ===  =====  ==========================================================
Port            Dir  Width  Function
==============  ===  =====  ==========================================================
ahb_hsel        in   1      slave select
ahb_haddr       in   4      ``HADDR[5:2]``
ahb_htrans      in   2      transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite      in   1      write
ahb_hwdata      in   32     write data, in the data phase
ahb_hready      in   1      the bus is ready
ahb_hreadyout   out  1      the slave ends its data phase
ahb_hresp       out  1      0 OKAY, 1 ERROR
ahb_hrdata      out  32     read data
==============  ===  =====  ==========================================================

3. Registers
============

The registers are listed below. Offsets are in bytes. Fields not listed read 0 and
ignore writes.

======  ========  ====  =====  =======================================================
Offset  Name      Side  Reset  Fields
======  ========  ====  =====  =======================================================
0x00    CTRL      hclk  0x7    [0] fetch_en, [1] nlp_en, [2] bpred_en; read and write
0x04    FLUSH     clk   0x0    write [0] = 1 starts a flush; read [0] is 1 from the end
                               of the write that starts a flush until its sweep has ended
0x08    STATUS    hclk  0x0    [0] core_ready: core out of reset and initialised; read only
0x10    BLOCKS    clk   0x0    blocks taken by decode; read only
0x14    RESTEERS  clk   0x0    resteers by the backing predictor; read only
0x18    REDIRECT  clk   0x0    redirects taken from the branch unit; read only
0x1C    MISSES    clk   0x0    refill requests taken by the memory side; read only
======  ========  ====  =====  =======================================================

The counters count modulo 2^32 in the core domain and return to 0 with ``rst_n``.
Writes to read-only registers and to unlisted offsets end OKAY and change nothing.

A transfer to a ``clk`` register (FLUSH, the counters) while the core is in reset or
still initialising (STATUS.core_ready is 0) ends with a two-cycle ERROR response and has
no effect. A read of a counter waits for a request and acknowledge handshake across the
crossing, and returns the value at the moment that the core side took the request.
A flush that is written while another runs is ignored.

The CTRL fields take effect in the core domain within four core cycles of the write:

- fetch_en = 0 stops new blocks from entering the pipeline. Blocks in flight finish.
- nlp_en = 0 treats every NLP entry as invalid, so the next position is always the
  sequential one.
- bpred_en = 0 makes the backing predictor ignore the BTB and the counters. Conditional
  branches are then predicted not taken and indirect jumps are not predicted. Direct
  jumps and returns are still predicted. Updates still train the BTB and the counters,
  from the raw entries read with the block.

A change in any cycle leaves the stream correct, since every prediction is checked.

4. Behaviour at the ports
=========================

4.1 Start and normal operation
------------------------------

After ``rst_n`` is released, the core side runs an initialisation sweep of 256 cycles,
and then waits for the first redirect, which gives the start address. Fetch then runs
one block a cycle while decode takes them, the FTQ has a free entry and the predictions
hold. Updates are taken whenever offered, apart from the short waits above.

4.2 Redirect latency
--------------------

A redirect accepted at edge E0, with the target page in the I-TLB (hit), the target line
in the cache, the instruction queue empty and ``dec_ready`` at 1, loads the decode output
register, and so raises ``dec_valid`` with the target block, at edge E6. The count is
given in the specification, section 3.4.

4.3 Requests that meet on one resource
--------------------------------------

The cases in which two requests meet on one address or resource, and their outcome,
are listed below.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Redirect and a resteer or way restart in the same cycle
     - The redirect wins. Every block in flight is dropped.
   * - Way restart at F4 and resteer at F3 in the same cycle
     - The restart of the older block wins, and the resteer is dropped with its block.
   * - Two redirects in consecutive cycles
     - Each is taken. The later one acts on the state that the earlier left.
   * - Redirect and the update of the entry that it names, at one edge
     - Both are taken. The update trains the predictors from the entry and releases
       it. The restore one cycle later still takes the entry's global history, return
       stack and tail, so every younger entry is released as well and the queue is
       empty. Fetch continues at the redirect's address, and the next block gets the
       identifier after the entry's. Version 1.1 did not allow this case.
   * - Redirect while a line is outstanding
     - The refill goes on to its end. Only the restart owed at its end is cancelled.
   * - Redirect, resteer or way restart in the cycle of a way-find miss
     - The miss still sends its refill request, and the refill goes on to its end. The
       restart owed at its end is cancelled, and a beat error on that line marks no
       block. The next block that waits for a refill is delivered from its own line.
   * - Way-find miss while a line is outstanding
     - The restart waits for the outstanding refill to end, then looks up again.
   * - Flush while a line is outstanding
     - The refill ends with its tag written invalid.
   * - Flush taken in the cycle of a way-find miss, or in the cycle after it
     - The refill is not marked as flushed. If its tag write comes after the sweep has
       passed its set, the line stays valid, and a block issued after the sweep can hit
       on it instead of missing. Its data was requested after the flush was taken, so
       no stale instruction is delivered.
   * - Redirect into the victim line between the beats
     - The victim tag is already invalid, so the lookup misses and waits for the refill.
   * - Refill beat, tag write or sweep against a fetch read
     - The write takes the loop arrays, and fetch loses that cycle.
   * - NLP training against a read of the same entry
     - The write waits at most one cycle, and the fetch stream stalls for that cycle.
   * - Update against a BTB or counter read
     - Reads go first. A waiting write takes the next cycle with no read, and the stream
       leaves a gap for it after one cycle of waiting. A counter row is read again just
       before it is written.
   * - Update whose counters would not change
     - No write is made.
   * - Two updates to one counter row
     - Each applies its change to a fresh read of the row, in update order.
   * - Access to FLUSH or a counter during a core reset
     - ERROR response, no effect.
   * - Counter read while the core enters reset
     - A read whose request reaches the core side after ``rst_n`` has fallen ends with
       ERROR, whatever the order in which the reset and the acknowledge reach the bus
       side. A read whose request was taken before ends OKAY with the value at that
       moment, or with ERROR when the reset is seen first. No read returns the value of
       an earlier read.
   * - Way-find hit waiting for a credit, against a refill tag step or a sweep
     - The block loses the way-find mark and is checked at F4 as any other block, so a
       refused or late check restarts it with one more restart lookup.

4.4 Resets
----------

Each reset asserts asynchronously and is released through a two-stage synchroniser in
its own domain. While the core domain is in reset, its valid and ready outputs are 0 from
the moment that ``rst_n`` falls, so no core port completes a transfer at an edge inside
the reset. The AHB-Lite slave instead holds ``ahb_hreadyout`` at 1 while ``hresetn`` is
0, as the AMBA AHB protocol specification requires of a slave in reset (section 7.1.2),
and takes no address phase, because masters drive IDLE during reset. The outputs of each
domain are listed below with their values in reset.

==============================  =================================================
Outputs                         Value while the owning reset is asserted
==============================  =================================================
dec_valid, bru_redirect_ready   0
bru_update_ready                0
itlb_req_valid                  0
rfl_req_valid, rfl_beat_ready   0
ahb_hreadyout                   1
ahb_hresp                       0
==============================  =================================================

A core reset (``rst_n``) alone empties the pipeline, the FTQ and the queues, forgets an
outstanding miss and all owed I-TLB responses, and clears the counters, the global
history and the return stack. The AHB slave keeps running: CTRL keeps its value, and
accesses to ``clk`` registers end with ERROR until the sweep after the reset has ended.

A fabric reset (``hresetn``) alone returns CTRL to 0x7 and ends any AHB transfer. The
core side keeps running and sees the new enables within four cycles. ``hclk`` may stop
while the core runs, and the core keeps the enables that it last received.

``hresetn`` must be released after a rising edge of ``hclk``, as the AHB protocol requires,
and reach the port within the AHB input delay of 800 ps. The slave then takes every
address phase from the next rising edge on. The registers
behind the synchroniser leave reset two edges later. An address phase that the slave
takes in those two edges is held, and its data phase is extended with ``ahb_hreadyout``
at 0 until the registers leave reset. It is then served as any other transfer, so no
access that follows the reset is lost.

After either reset ends, the core side takes the synchronised flush request as its
baseline, so a reset of one side alone never starts a flush. The memory side, the I-TLB
and the branch unit must be reset with ``rst_n``, since owed responses, beats and
updates are forgotten by a core reset.

4.5 I-TLB that refuses or walks
-------------------------------

Fetch goes on under every I-TLB that takes each restart lookup in the end and answers
every request that it takes, whatever the pattern of ``itlb_req_ready`` and whatever the
walk latency, while decode and the branch unit keep taking blocks and updates. When a
restart lookup hits, the block at the restart address reaches decode unless a
redirect, a flush, or the way restart or fault stop of an older block comes first,
because it is delivered on the lookup's translation (section 2.4). The throughput falls as the I-TLB refuses or walks more.
With an I-TLB that takes every request and answers one cycle later, fetch runs one block
a cycle, as section 4.1 states.

5. Versions
===========

The versions of this interface and the releases that implement them are listed below.

=======  =======  ==========================================================================
Version  Release  Change
=======  =======  ==========================================================================
1.0      1.0      first version, at FTQ depth 16
1.1      1.1      FTQ depth 21; an update must come at a later edge than every redirect
                  that names its entry (section 2.3)
1.2      1.2      a redirect and the update of the entry that it names may be taken at one
                  edge (sections 2.3 and 4.3)
1.2      1.3      no change of function; release 1.3 adds a grade with ``clk`` at 950 MHz,
                  whose input and output budgets keep their share of the period
1.2      1.4      no change of function; release 1.4 lays the 850 MHz block out anew with
                  spare cells
1.2      1.5      no change of the interface; the 850 MHz block of release 1.5 now behaves
                  as sections 2.2, 2.4 and 4.3 state where a redirect, resteer or restart
                  meets a way-find miss in its cycle (no false ``dec_access_fault``) and
                  where more than 14 I-TLB responses would be owed (no response paired
                  with the wrong request). The 950 MHz grade of release 1.3 and the
                  layout of release 1.2 do not yet.
1.2      1.6      no change of the interface; the 950 MHz grade of release 1.6 now behaves
                  as sections 2.2, 2.4 and 4.3 state in the same two cases, as the 850 MHz
                  block of release 1.5 does. The layout of release 1.2 does not.
1.2      1.7      no change of the interface; release 1.7 adds a derivative of the 850 MHz
                  block of release 1.5 with its data array in four 256x256 macros, which
                  behaves at the ports as release 1.5 does
1.2      1.8      no change of the interface; release 1.8 adds a derivative of the 850 MHz
                  block of release 1.5 on a tall outline, with the same ports on the same
                  edges in the same order, which behaves at the ports as release 1.5 does
1.3      1.9      section 2.4 states what the block does with a request that the I-TLB
                  does not take, and that a block found by a restart lookup is delivered
                  on its translation; section 4.5 states that fetch goes on under an
                  I-TLB that refuses or walks; a counter read that the core side has not
                  taken ends in ERROR whatever the order of the crossings (section 4.3).
                  Every layout of release 1.9 behaves so.
=======  =======  ==========================================================================
