// ============================================================================
// ftq_monitor.sv
// FTQ pointers and entries against the branch unit
// ============================================================================

`timescale 1ns / 1ps

// A second top beside ifu_tb. It reads the queue inside the design and the
// blocks that the bench's branch unit holds, so it runs only in the project's
// own check and never in the sign-off's bench.
module ftq_monitor;

  int depth;
  int expected_depth = 0;
  int errors         = 0;

  // Coverage
  int updates_checked  = 0;
  int writes_checked   = 0;
  int restore_reads    = 0;
  int full_cycles      = 0;
  int full_stalled     = 0;
  int resumed          = 0;
  int wrapped_cycles   = 0;
  int tail_wraps       = 0;
  int head_wraps       = 0;
  int restores         = 0;
  int restores_last    = 0;
  int restores_zero    = 0;
  int restores_wrapped = 0;
  int restores_full    = 0;
  int same_edge        = 0;
  int same_edge_full   = 0;
  int same_edge_last   = 0;
  bit was_full         = 1'b0;

  // Redirect and update of one entry at one edge, then its restore
  int          same_edge_step = 0;
  int          same_edge_id;
  logic [33:0] same_edge_block;

  initial begin
    depth = ifu_tb.dut.FTQ_DEPTH;
    void'($value$plusargs("expect_ftq_depth=%d", expected_depth));
  end

  function automatic int distance(int id, int from);
    return id >= from ? id - from : id + depth - from;
  endfunction

  // Only the first 20 errors are printed, but every one is counted.
  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("MONITOR ERROR: %s (%0.3f ns)", text, $realtime);
  endfunction

  function automatic bit held(int id);
    foreach (ifu_tb.u_branch.kept[index])
      if (int'(ifu_tb.u_branch.kept[index].ftq_id) == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Sampled at the falling edge, so each value is the one that the next
  // rising edge acts on.
  always @(negedge ifu_tb.clk) begin
    int          head;
    int          tail;
    int          count;
    int          id;
    bit          wrapped;
    logic [33:0] block;

    // A core reset cancels the restore that a pair still owes, so the pair
    // check must not carry over into the sweep.
    if (ifu_tb.dut.u_fetch_target_queue.reset_n !== 1'b1)
      same_edge_step = 0;

    if (ifu_tb.dut.u_fetch_target_queue.reset_n === 1'b1 && ifu_tb.dut.core_ready === 1'b1) begin

      // Pointers
      if ($isunknown({ifu_tb.dut.u_fetch_target_queue.head, ifu_tb.dut.u_fetch_target_queue.tail,
                      ifu_tb.dut.u_fetch_target_queue.count}))
        error("unknown head, tail or count");
      head  = int'(ifu_tb.dut.u_fetch_target_queue.head);
      tail  = int'(ifu_tb.dut.u_fetch_target_queue.tail);
      count = int'(ifu_tb.dut.u_fetch_target_queue.count);
      if (count > depth || head >= depth || tail >= depth)
        error($sformatf("pointer out of range, head %0d tail %0d count %0d", head, tail, count));
      else if (tail != (head + count) % depth)
        error($sformatf("tail %0d is not head %0d plus count %0d", tail, head, count));
      wrapped = head + count > depth;
      if (wrapped)
        wrapped_cycles++;

      // Full queue
      if (count == depth) begin
        full_cycles++;
        if (!ifu_tb.dec_ready)
          full_stalled++;
        if (ifu_tb.dut.u_fetch_target_queue.grow && !ifu_tb.dut.u_fetch_target_queue.update)
          error($sformatf("allocation of entry %0d with the queue full", tail));
        was_full = 1'b1;
      end else if (was_full && ifu_tb.dut.f1_valid) begin
        resumed++;
        was_full = 1'b0;
      end

      // Entry written at F3
      if (ifu_tb.dut.u_fetch_target_queue.write) begin
        id = int'(ifu_tb.dut.u_fetch_target_queue.write_id);
        writes_checked++;
        if (distance(id, head) >= count)
          error($sformatf("F3 write of entry %0d outside head %0d count %0d", id, head, count));
        if (held(id))
          error($sformatf("F3 write of entry %0d, which the branch unit still holds", id));
      end

      // Update of the oldest block
      if (ifu_tb.dut.u_fetch_target_queue.update) begin
        updates_checked++;
        if (ifu_tb.u_branch.kept.size() == 0)
          error($sformatf("update of head %0d with no block held by the branch unit", head));
        else if (head != int'(ifu_tb.u_branch.kept[0].ftq_id))
          error($sformatf("update releases head %0d, the branch unit updates entry %0d", head,
                          ifu_tb.u_branch.kept[0].ftq_id));
        else if (ifu_tb.dut.u_fetch_target_queue.head_block != ifu_tb.u_branch.kept[0].block)
          error($sformatf("head %0d holds block %09h, the updated block is %09h", head,
                          ifu_tb.dut.u_fetch_target_queue.head_block,
                          ifu_tb.u_branch.kept[0].block));
      end

      // Restore one cycle after a redirect
      if (ifu_tb.dut.u_fetch_target_queue.restore) begin
        id = int'(ifu_tb.dut.u_fetch_target_queue.restore_id);
        if (ifu_tb.dut.u_fetch_target_queue.restore_allocated) begin
          restores++;
          if (id == depth - 1)
            restores_last++;
          if (id == 0)
            restores_zero++;
          if (wrapped)
            restores_wrapped++;
          if (count == depth)
            restores_full++;
          foreach (ifu_tb.u_branch.kept[index]) begin
            block = ifu_tb.u_branch.kept[index].block;
            if (int'(ifu_tb.u_branch.kept[index].ftq_id) == id) begin
              restore_reads++;
              if (ifu_tb.dut.u_fetch_target_queue.restore_block != block)
                error($sformatf("restore of entry %0d reads block %09h, the held block is %09h", id,
                                ifu_tb.dut.u_fetch_target_queue.restore_block, block));
            end
          end
        end else if (held(id)) begin
          error($sformatf("restore of held entry %0d finds it not allocated, head %0d count %0d",
                          id, head, count));
        end
      end

      // An update taken at the edge of a redirect that names its entry
      // releases that entry. The restore one cycle later must still take it
      // and leave the queue empty, with the tail just after it.
      if (same_edge_step == 2) begin
        if (count != 0 || tail != (same_edge_id + 1) % depth)
          error($sformatf("restore of entry %0d after its update left tail %0d count %0d",
                          same_edge_id, tail, count));
        same_edge_step = 0;
      end
      if (same_edge_step == 1) begin
        if (ifu_tb.dut.u_fetch_target_queue.restore_allocated !== 1'b1)
          error($sformatf("restore of entry %0d after its update at the redirect's edge %s",
                          same_edge_id, "finds it not allocated"));
        else if (ifu_tb.dut.u_fetch_target_queue.restore_block != same_edge_block)
          error($sformatf("restore of entry %0d after its update reads block %09h, %s %09h",
                          same_edge_id, ifu_tb.dut.u_fetch_target_queue.restore_block,
                          "the updated block is", same_edge_block));
        same_edge_step = 2;
      end
      if (ifu_tb.dut.u_fetch_target_queue.redirect && ifu_tb.dut.u_fetch_target_queue.update
          && int'(ifu_tb.bru_redirect_ftq_id) == head) begin
        same_edge++;
        if (count == depth)
          same_edge_full++;
        if (head == depth - 1)
          same_edge_last++;
        same_edge_id    = head;
        same_edge_block = ifu_tb.dut.u_fetch_target_queue.head_block;
        same_edge_step  = 1;
      end
    end
  end

  // Wraps of tail and head
  always @(posedge ifu_tb.clk) begin
    if (ifu_tb.dut.u_fetch_target_queue.grow
        && int'(ifu_tb.dut.u_fetch_target_queue.tail) == depth - 1)
      tail_wraps++;
    if (ifu_tb.dut.u_fetch_target_queue.update
        && int'(ifu_tb.dut.u_fetch_target_queue.head) == depth - 1)
      head_wraps++;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // A run in which no update or write was seen checked nothing, so it fails.
  final begin
    string counts;
    string cases;
    string entries;
    string pairs;
    if (expected_depth != 0 && depth != expected_depth)
      error($sformatf("design built with FTQ depth %0d, %0d expected", depth, expected_depth));
    if (updates_checked == 0 || writes_checked == 0)
      error($sformatf("%0d updates and %0d writes checked", updates_checked, writes_checked));
    counts  = $sformatf("MONITOR depth %0d updates %0d writes %0d restores %0d restore_reads %0d",
                        depth, updates_checked, writes_checked, restores, restore_reads);
    cases   = $sformatf("full %0d stalled %0d resumed %0d wrapped %0d tail_wraps %0d head_wraps %0d",
                        full_cycles, full_stalled, resumed, wrapped_cycles, tail_wraps, head_wraps);
    entries = $sformatf("restore_last %0d restore_zero %0d restore_wrapped %0d restore_full %0d",
                        restores_last, restores_zero, restores_wrapped, restores_full);
    pairs   = $sformatf("same_edge %0d same_edge_full %0d same_edge_last %0d", same_edge,
                        same_edge_full, same_edge_last);
    $display("%s %s %s %s errors %0d", counts, cases, entries, pairs, errors);
    if (errors == 0)
      $display("MONITOR PASS");
    else
      $display("MONITOR FAIL");
  end

endmodule
