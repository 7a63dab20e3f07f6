// ============================================================================
// branch_agent.sv
// Branch unit that executes and checks the delivered stream
// ============================================================================

`timescale 1ns / 1ps

module branch_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic [33:0]  dec_pc,
  input  logic [7:0]   dec_slot_valid,
  input  logic [255:0] dec_instr,
  input  logic [4:0]   dec_ftq_id,
  input  logic         dec_pred_taken,
  input  logic [2:0]   dec_pred_slot,
  input  logic [36:0]  dec_pred_target,
  input  logic         dec_page_fault,
  input  logic         dec_access_fault,
  output logic         bru_redirect_valid,
  input  logic         bru_redirect_ready,
  output logic [36:0]  bru_redirect_pc,
  output logic [4:0]   bru_redirect_ftq_id,
  output logic [2:0]   bru_redirect_slot,
  output logic         bru_redirect_taken,
  output logic         bru_redirect_call,
  output logic         bru_redirect_ret,
  output logic         redirect_timed,
  output logic         bru_update_valid,
  input  logic         bru_update_ready,
  output logic [7:0]   bru_update_cond_mask,
  output logic [7:0]   bru_update_taken_mask,
  output logic         bru_update_exit_valid,
  output logic [2:0]   bru_update_exit_slot,
  output logic [1:0]   bru_update_exit_kind,
  output logic [36:0]  bru_update_target
);

  import fetch_model::*;
  import bench_context::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int unsigned     serial;
    block_t          block;
    logic [4:0]      ftq_id;
    longint unsigned commit_cycle;
    bit              locked;
    bit [7:0]        cond_mask;
    bit [7:0]        taken_mask;
    bit              exit_valid;
    bit [2:0]        exit_slot;
    bit [1:0]        exit_kind;
    pc_t             exit_target;
    bit [2:0]        last_slot;
    bit              last_call;
    bit              last_return;
    bit              no_update;
  } kept_block_t;

  typedef struct {
    logic [4:0]      ftq_id;
    bit [2:0]        slot;
    bit              taken;
    bit              call;
    bit              ret;
    pc_t             pc;
    bit              owned;
    bit              start;
    bit              timed;
    bit              fixes_page;
    bit              trap;
    bit              same_edge;
    bit              full_queue;
    int unsigned     serial;
    longint unsigned not_before;
  } redirect_t;

  typedef struct {
    logic [4:0] ftq_id;
    bit [7:0]   slot_valid;
  } wrong_block_t;

  kept_block_t     kept [$];
  redirect_t       outgoing [$];
  redirect_t       planned;
  bit              planned_valid       = 1'b0;
  wrong_block_t    wrong_blocks [$];
  int unsigned     serial              = 0;
  bit              discarding          = 1'b0;
  bit              initialised         = 1'b0;
  bit              update_busy         = 1'b0;
  pc_t             expected_pc         = '0;
  bit              id_known            = 1'b0;
  logic [4:0]      next_id             = '0;
  int              ftq_depth           = 0;
  longint unsigned release_cycle       = 0;
  longint unsigned last_redirect_cycle = 0;
  int              update_waits        = 0;
  random_source    random;
  int unsigned     drawn_seed_count    = 0;
  bit              in_reset            = 1'b0;
  int              reset_edges         = 0;
  bit              same_edge_armed     = 1'b0;
  bit              stall_wanted        = 1'b0;
  int              stalled_edges       = 0;
  longint unsigned offer_cycle         = 0;
  bit              trained [pc_t];
  int              held_ids [$];
  longint unsigned update_cycles [int];
  bit              start_taken         = 1'b0;
  bit              update_waited       = 1'b0;
  int              redirect_before     = -1;

  // A redirect sent with the update of its own entry is offered while that
  // update is ready, so that both are taken at one edge.
  logic            redirect_offered     = 1'b0;
  logic            redirect_with_update = 1'b0;

  assign bru_redirect_valid = redirect_offered || (redirect_with_update && bru_update_ready);

  initial begin
    bru_update_valid   = 1'b0;
    redirect_timed     = 1'b0;
    clear_state();
  end

  function automatic void clear_state();
    kept.delete();
    outgoing.delete();
    wrong_blocks.delete();
    planned_valid       = 1'b0;
    serial              = 0;
    discarding          = 1'b0;
    initialised         = 1'b0;
    update_busy         = 1'b0;
    update_waits        = 0;
    id_known            = 1'b0;
    ftq_depth           = 0;
    last_redirect_cycle = 0;
    same_edge_armed     = 1'b0;
    stall_wanted        = 1'b0;
    held_ids.delete();
    update_cycles.delete();
    start_taken         = 1'b0;
    update_waited       = 1'b0;
    redirect_before     = -1;
    trained.delete();
  endfunction

  // ==========================================================================
  // FTQ identifiers
  // ==========================================================================

  function automatic logic [4:0] following(logic [4:0] id);
    if (ftq_depth != 0 && id == ftq_depth - 1)
      return 5'd0;
    return id + 5'd1;
  endfunction

  // The depth is not visible at the ports, so it is learnt from the first
  // wrap of the identifiers and must then lie between 12 and 24.
  function automatic void check_id(logic [4:0] id);
    if (id >= 24 || (ftq_depth != 0 && id >= ftq_depth))
      bench.fail($sformatf("FTQ identifier %0d out of range", id));
    if (id_known && id != next_id) begin
      if (ftq_depth == 0 && id == 0 && next_id >= 12 && next_id <= 24) begin
        ftq_depth = next_id;
        bench.depth_learnt(ftq_depth);
      end else
        bench.fail($sformatf("FTQ identifier %0d where %0d follows", id, next_id));
    end
    id_known = 1'b1;
    next_id  = following(id);
  endfunction

  // ==========================================================================
  // Block checks
  // ==========================================================================

  function automatic bit [7:0] slot_range(int first, int last);
    bit [7:0] mask;
    mask = '0;
    for (int slot = first; slot <= last; slot++)
      mask[slot] = 1'b1;
    return mask;
  endfunction

  function automatic int lowest_slot(bit [7:0] mask);
    for (int slot = 0; slot < 8; slot++)
      if (mask[slot])
        return slot;
    return 8;
  endfunction

  function automatic void check_format();
    int  first;
    pc_t pc;
    if (dec_page_fault && dec_access_fault)
      bench.fail("block with both fault bits");
    if (dec_page_fault || dec_access_fault) begin
      if (dec_slot_valid != 0)
        bench.fail("faulted block with valid slots");
      return;
    end
    first = lowest_slot(dec_slot_valid);
    if (first > 7 || dec_slot_valid != slot_range(first, dec_pred_slot))
      bench.fail($sformatf("slot valid %08b does not run up to exit slot %0d", dec_slot_valid,
                           dec_pred_slot));
    if (!dec_pred_taken && (dec_pred_slot != 3'd7 || dec_pred_target != {dec_pc + 34'd1, 3'd0}))
      bench.fail($sformatf("block %s not taken but exit slot %0d, target %s",
                           pc_text({dec_pc, 3'd0}), dec_pred_slot, pc_text(dec_pred_target)));
    if (dec_pred_taken && !is_control(dec_instr[32*dec_pred_slot +: 32]))
      bench.fail($sformatf("block %s predicted taken at slot %0d, which holds no control transfer",
                           pc_text({dec_pc, 3'd0}), dec_pred_slot));
    if (first <= 7)
      check_direct_targets(first);
    if (!bench.image.faulting({dec_pc, 3'd0})) begin
      for (int slot = first; slot <= dec_pred_slot; slot++) begin
        pc = {dec_pc, slot[2:0]};
        if (dec_instr[32*slot +: 32] !== bench.image.fetch(pc))
          bench.fail($sformatf("instruction %08h at %s, memory holds %08h",
                               dec_instr[32*slot +: 32], pc_text(pc), bench.image.fetch(pc)));
      end
    end else if (!dec_page_fault) begin
      bench.fail($sformatf("block %s of a refused page delivered without page fault",
                           pc_text({dec_pc, 3'd0})));
    end
  endfunction

  // A direct jump always ends its block. A taken direct jump or branch goes
  // to its own pc + imm, since the BTB holds only indirect jumps, and no other
  // block of these programs shares a BTB row and partial tag.
  function automatic void check_direct_targets(int first);
    bit [31:0] word;
    pc_t       pc;
    for (int slot = first; slot < dec_pred_slot; slot++) begin
      word = dec_instr[32*slot +: 32];
      if (word[6:0] == OPCODE_JAL)
        bench.fail($sformatf("direct jump at %s inside a block that goes on to slot %0d",
                             pc_text({dec_pc, slot[2:0]}), dec_pred_slot));
    end
    word = dec_instr[32*dec_pred_slot +: 32];
    pc   = {dec_pc, dec_pred_slot};
    if (dec_pred_taken && word[6:0] == OPCODE_JAL
        && dec_pred_target != pc_offset(pc, jal_offset(word) / 4))
      bench.fail($sformatf("direct jump at %s predicted to %s", pc_text(pc),
                           pc_text(dec_pred_target)));
    if (dec_pred_taken && word[6:0] == OPCODE_BRANCH && word[14:13] != 2'b01
        && dec_pred_target != pc_offset(pc, branch_offset(word) / 4))
      bench.fail($sformatf("branch at %s predicted taken to %s", pc_text(pc),
                           pc_text(dec_pred_target)));
  endfunction

  // ==========================================================================
  // Path
  // ==========================================================================

  function automatic void plan_redirect(redirect_t redirect);
    planned             = redirect;
    planned_valid       = 1'b1;
    discarding          = 1'b1;
    wrong_blocks.delete();
    kept[$].locked      = 1'b1;
    bench.current_pc    = expected_pc;
  endfunction

  // ==========================================================================
  // Redirects sent with the update of their entry
  // ==========================================================================

  // Some of them wait until every entry holds a block that decode took, which
  // needs the learnt depth. A faulted block stops fetch until its redirect,
  // so its redirect never waits in this way.
  function automatic bit waits_for_full_queue();
    return bench.same_edge && ftq_depth != 0 && random.chance(bench.full_queue_percent);
  endfunction

  // ==========================================================================
  // Traps
  // ==========================================================================

  function automatic pc_t trap_handler();
    return bench.trap_handlers[random.below(bench.trap_handlers.size())];
  endfunction

  // An interrupt taken before a slot ends the block there. The update of the
  // entry then holds only the branches before that slot and no exit.
  function automatic void take_interrupt(kept_block_t block, int slot);
    redirect_t redirect;
    block.last_slot     = slot;
    block.last_call     = 1'b0;
    block.last_return   = 1'b0;
    block.no_update     = bench.drop_trap_updates;
    kept.push_back(block);
    redirect            = '{default: '0};
    redirect.ftq_id     = dec_ftq_id;
    redirect.slot       = slot;
    redirect.taken      = 1'b1;
    redirect.pc         = trap_handler();
    redirect.owned      = 1'b1;
    redirect.trap       = 1'b1;
    redirect.same_edge  = bench.same_edge;
    redirect.full_queue = waits_for_full_queue();
    redirect.serial     = block.serial;
    redirect.not_before = bench.cycle + longint'(random.range(bench.resolve_delay_min,
                                                                    bench.resolve_delay_max));
    expected_pc         = redirect.pc;
    bench.interrupts++;
    plan_redirect(redirect);
  endfunction

  function automatic void take_faulted_block();
    kept_block_t block;
    redirect_t   redirect;
    line_t       line;
    if (dec_page_fault) begin
      if (!bench.image.faulting(expected_pc))
        bench.fail($sformatf("page fault for %s, which the I-TLB maps", pc_text(expected_pc)));
      if (!bench.image.mapped(expected_pc))
        bench.fail($sformatf("the path entered unmapped page at %s", pc_text(expected_pc)));
      bench.page_faults++;
    end else begin
      line = bench.image.line_of(expected_pc);
      if (!bench.error_seen.exists(line))
        bench.fail($sformatf("access fault for %s with no refill error on line %09h",
                             pc_text(expected_pc), line));
      bench.error_seen.delete(line);
      bench.access_faults++;
    end
    block             = '{default: '0};
    block.serial      = serial++;
    block.block       = dec_pc;
    block.ftq_id      = dec_ftq_id;
    block.last_slot   = expected_pc[2:0];
    block.no_update   = bench.drop_trap_updates && bench.trap_handlers.size() > 0;
    block.commit_cycle = bench.cycle + longint'(random.range(bench.commit_delay_min,
                                                                   bench.commit_delay_max));
    kept.push_back(block);
    redirect            = '{default: '0};
    redirect.ftq_id     = dec_ftq_id;
    redirect.slot       = expected_pc[2:0];
    redirect.taken      = 1'b1;
    redirect.pc         = expected_pc;
    redirect.owned      = 1'b1;
    redirect.fixes_page = dec_page_fault;
    redirect.serial     = block.serial;
    if (bench.trap_handlers.size() > 0) begin
      redirect.pc         = trap_handler();
      redirect.fixes_page = 1'b0;
      redirect.trap       = 1'b1;
      expected_pc         = redirect.pc;
      if (dec_page_fault)
        bench.page_fault_traps++;
      else
        bench.access_fault_traps++;
    end
    redirect.not_before = bench.cycle + longint'(random.range(bench.resolve_delay_min,
                                                                    bench.resolve_delay_max));
    redirect.same_edge  = bench.same_edge && redirect.trap;
    plan_redirect(redirect);
  endfunction

  function automatic void take_path_block();
    kept_block_t block;
    redirect_t   redirect;
    step_t       step;
    pc_t         pc;
    pc_t         predicted;
    int          entry;
    int          interrupt_slot;
    bit [31:0]   word;
    entry = expected_pc[2:0];
    if (dec_pc != block_of(expected_pc))
      bench.fail($sformatf("block %s delivered where the path goes to %s",
                           pc_text({dec_pc, 3'd0}), pc_text(expected_pc)));
    if (dec_page_fault || dec_access_fault) begin
      take_faulted_block();
      return;
    end
    if (bench.image.faulting(expected_pc))
      bench.fail($sformatf("block %s delivered from a page that the I-TLB refuses",
                           pc_text(expected_pc)));
    if (lowest_slot(dec_slot_valid) != entry)
      bench.fail($sformatf("block %s starts at slot %0d, the path enters at slot %0d",
                           pc_text({dec_pc, 3'd0}), lowest_slot(dec_slot_valid), entry));
    block              = '{default: '0};
    block.serial       = serial++;
    block.block        = dec_pc;
    block.ftq_id       = dec_ftq_id;
    block.commit_cycle = bench.cycle + longint'(random.range(bench.commit_delay_min,
                                                                   bench.commit_delay_max));
    interrupt_slot = 8;
    if (bench.trap_handlers.size() > 0 && random.chance(bench.interrupt_percent))
      interrupt_slot = random.range(entry, dec_pred_slot);
    else if (bench.same_edge && ftq_depth != 0 && int'(dec_ftq_id) == ftq_depth - 1
             && bench.trap_handlers.size() > 0 && random.chance(bench.wrap_interrupt_percent))
      interrupt_slot = random.range(entry, dec_pred_slot);
    for (int slot = entry; slot <= dec_pred_slot; slot++) begin
      if (slot == interrupt_slot) begin
        take_interrupt(block, slot);
        return;
      end
      pc   = {dec_pc, slot[2:0]};
      word = bench.image.fetch(pc);
      if (!bench.path.execute(pc, word, step))
        bench.fail(bench.path.error);
      bench.instructions++;
      bench.progress_cycle = bench.cycle;
      block.last_slot      = slot;
      block.last_call      = step.is_call;
      block.last_return    = step.is_return;
      if (step.conditional) begin
        block.cond_mask[slot]  = 1'b1;
        block.taken_mask[slot] = step.taken;
      end
      if (step.taken) begin
        block.exit_valid  = 1'b1;
        block.exit_slot   = slot;
        block.exit_kind   = step.kind;
        block.exit_target = step.next_pc;
      end
      predicted   = slot == dec_pred_slot ? dec_pred_target : pc_offset(pc, 1);
      expected_pc = step.next_pc;
      if (trained.exists(pc)) begin
        if (step.next_pc != predicted)
          bench.fail($sformatf("indirect jump at %s to %s predicted %s after %s", pc_text(pc),
                               pc_text(step.next_pc), pc_text(predicted),
                               "an update at its redirect's edge"));
        bench.trained_jumps++;
      end
      if (step.next_pc != predicted) begin
        bench.mispredictions++;
        if (bench.strict_predictions)
          bench.fail($sformatf("%s at %s went to %s, predicted %s",
                               step.is_return ? "return" : "transfer", pc_text(pc),
                               pc_text(step.next_pc), pc_text(predicted)));
        kept.push_back(block);
        redirect            = '{default: '0};
        redirect.ftq_id     = dec_ftq_id;
        redirect.slot       = slot;
        redirect.taken      = step.taken;
        redirect.call       = step.is_call;
        redirect.ret        = step.is_return;
        redirect.pc         = step.next_pc;
        redirect.owned      = 1'b1;
        redirect.same_edge  = bench.same_edge;
        redirect.full_queue = waits_for_full_queue();
        redirect.serial     = block.serial;
        redirect.not_before = bench.cycle + longint'(random.range(bench.resolve_delay_min,
                                                                        bench.resolve_delay_max));
        plan_redirect(redirect);
        return;
      end
    end
    kept.push_back(block);
    bench.current_pc = expected_pc;
  endfunction

  function automatic void take_block();
    wrong_block_t wrong;
    if ($isunknown({dec_pc, dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot,
                    dec_pred_target, dec_page_fault, dec_access_fault}))
      bench.fail("unknown bits on the decode port");
    bench.blocks_taken++;
    bench.activity_cycle = bench.cycle;
    check_id(dec_ftq_id);
    check_format();
    if (!bench.path_active)
      bench.fail("block delivered before the first redirect");
    if (discarding) begin
      wrong.ftq_id     = dec_ftq_id;
      wrong.slot_valid = dec_slot_valid;
      wrong_blocks.push_back(wrong);

      // A faulted block stops fetch, so the queue will not fill behind it.
      if ((dec_page_fault || dec_access_fault) && planned_valid)
        planned.full_queue = 1'b0;
      return;
    end
    take_path_block();
  endfunction

  // ==========================================================================
  // Redirects
  // ==========================================================================

  // A redirect for a younger entry, with made-up fields, goes out just ahead
  // of the owed one, as a younger branch that resolves first would.
  function automatic void push_younger();
    redirect_t    younger;
    wrong_block_t wrong;
    int           first;
    wrong            = wrong_blocks[random.below(wrong_blocks.size())];
    younger          = '{default: '0};
    younger.ftq_id   = wrong.ftq_id;
    first            = lowest_slot(wrong.slot_valid);
    younger.slot     = first > 7 ? random.below(8) : random.range(first, 7);
    younger.taken    = random.below(2);
    younger.call     = random.chance(20);
    younger.ret      = !younger.call && random.chance(20);
    younger.pc       = bench.image.code[random.below(bench.image.code.size())];
    outgoing.push_back(younger);
    bench.younger_redirects++;
  endfunction

  function automatic void release_planned();
    if (random.chance(bench.out_of_order_percent) && wrong_blocks.size() > 0) begin
      push_younger();
      planned.not_before = bench.cycle + 1 + longint'(random.below(3));
    end
    outgoing.push_back(planned);
    planned_valid = 1'b0;
  endfunction

  function automatic void inject_redirect();
    redirect_t redirect;
    redirect            = '{default: '0};
    redirect.ftq_id     = kept[$].ftq_id;
    redirect.slot       = kept[$].last_slot;
    redirect.taken      = 1'b1;
    redirect.call       = kept[$].last_call;
    redirect.ret        = kept[$].last_return;
    redirect.pc         = bench.inject_pc;
    redirect.owned      = 1'b1;
    redirect.serial     = kept[$].serial;
    redirect.timed      = bench.inject_timed && bench.cycle >= last_redirect_cycle + 10;
    redirect.not_before = bench.cycle + (redirect.timed ? 0 : longint'(random.range(
                            bench.resolve_delay_min, bench.resolve_delay_max)));
    expected_pc         = bench.inject_pc;
    bench.inject_pending = 1'b0;
    plan_redirect(redirect);
    if (redirect.timed)
      release_planned_now();
  endfunction

  function automatic void release_planned_now();
    outgoing.push_back(planned);
    planned_valid = 1'b0;
  endfunction

  function automatic void redirect_accepted();
    redirect_t redirect;
    redirect = outgoing.pop_front();
    bench.redirects_taken++;
    if (bench.redirects_taken > 1 && bench.cycle == last_redirect_cycle + 1)
      bench.back_to_back_redirects++;
    bench.activity_cycle = bench.cycle;
    last_redirect_cycle  = bench.cycle;
    if (!redirect.start && bench.walk_owed_elsewhere(vpn_of(redirect.pc)))
      bench.redirects_in_walks++;
    if (redirect.start) begin
      if (bench.cycle < release_cycle + 256)
        bench.fail($sformatf("first redirect taken %0d cycles after the core reset",
                             bench.cycle - release_cycle));
      if (bench.cycle > release_cycle + 266)
        bench.fail($sformatf("first redirect waited %0d cycles after the core reset",
                             bench.cycle - release_cycle));
      initialised       = 1'b1;
      bench.path_active = 1'b1;
      expected_pc       = redirect.pc;
      bench.current_pc  = redirect.pc;
      id_known          = 1'b0;
      return;
    end
    id_known = 1'b1;
    next_id  = following(redirect.ftq_id);
    if (redirect.owned) begin
      foreach (kept[index])
        if (kept[index].serial == redirect.serial)
          kept[index].locked = 1'b0;
      if (redirect.fixes_page)
        bench.image.pages[vpn_of(redirect.pc)].fault = 1'b0;
      if (outgoing.size() == 0 && !planned_valid)
        discarding = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Updates
  // ==========================================================================

  // The youngest kept block waits, so that an injected redirect always has an
  // allocated entry to name. A block whose redirect goes out with its update
  // waits for that redirect, and for a younger redirect sent just before it.
  // The blocks before it wait until the redirect is due, so that its update
  // follows theirs at once and meets any predictor write that they leave
  // waiting.
  function automatic bit update_due();
    if (same_edge_armed)
      return outgoing.size() > 0 && outgoing[0].same_edge;
    if (planned_valid && planned.same_edge && !planned.full_queue
        && bench.cycle + 1 < planned.not_before)
      return 1'b0;
    return kept.size() >= 2 && !kept[0].locked && bench.cycle + 1 >= kept[0].commit_cycle;
  endfunction

  // The redirect goes out with the update of its own entry once that entry is
  // the oldest one kept and no other update is offered. One that waits for a
  // full queue then stalls decode for two edges. Wrong-path blocks fill the
  // queue, so a fetch that stops short of the depth fails the run. Some of
  // the others follow a redirect for a younger entry at the edge before.
  function automatic void arm_same_edge();
    if (kept.size() != 1 || kept[0].serial != planned.serial || update_busy)
      return;
    if (planned.full_queue) begin
      if (held_ids.size() < ftq_depth) begin
        if (bench.cycle > offer_cycle + 100)
          bench.fail($sformatf("fetch stopped with %0d FTQ entries held, depth %0d",
                               held_ids.size(), ftq_depth));
        return;
      end
      stall_wanted  = 1'b1;
      stalled_edges = dec_ready ? 0 : stalled_edges + 1;
      if (stalled_edges < 2)
        return;
    end else if (bench.cycle + 1 < planned.not_before) begin
      return;
    end
    same_edge_armed = 1'b1;
    stalled_edges   = 0;
    if (!planned.full_queue && wrong_blocks.size() > 0
        && random.chance(bench.younger_before_pair_percent))
      push_younger();
    outgoing.push_back(planned);
    planned_valid = 1'b0;
  endfunction

  // ==========================================================================
  // Redirect and update order
  // ==========================================================================

  // Entries held at the ports, oldest first, are the blocks that decode took
  // and that neither their update nor a redirect to an older entry released.
  // An update of the entry that a redirect names may be taken at the
  // redirect's edge, and is counted, but never at an earlier edge. The first
  // redirect after a core reset names no entry and is not checked.
  function automatic void check_order();
    bit redirect;
    bit update;
    bit waited;
    int named;
    int position;
    int previous;
    redirect        = bru_redirect_valid && bru_redirect_ready;
    update          = bru_update_valid && bru_update_ready;
    named           = int'(bru_redirect_ftq_id);
    waited          = update_waited;
    update_waited   = bru_update_valid && !bru_update_ready;
    previous        = redirect_before;
    redirect_before = -1;
    if (dec_valid && dec_ready) begin
      held_ids.push_back(int'(dec_ftq_id));
      update_cycles.delete(int'(dec_ftq_id));
    end

    // A block taken at the edge of the redirect is younger, so it goes too.
    if (redirect && start_taken) begin
      position = -1;
      foreach (held_ids[index])
        if (held_ids[index] == named)
          position = index;
      if (update_cycles.exists(named)) begin
        bench.fail($sformatf("redirect names FTQ entry %0d, whose update was taken at cycle %0d",
                             named, update_cycles[named]));
      end else if (position < 0) begin
        bench.fail($sformatf("redirect names FTQ entry %0d, which holds no block taken by decode",
                             named));
      end else begin
        if (update && position == 0)
          count_same_edge(named, waited, previous >= 0 && previous != named);
        held_ids        = held_ids[0:position];
        redirect_before = named;
      end
    end
    if (redirect)
      start_taken = 1'b1;

    if (update) begin
      if (held_ids.size() == 0)
        bench.fail("update taken with no FTQ entry held");
      else
        update_cycles[held_ids.pop_front()] = bench.cycle;
    end
  endfunction

  // The update releases the oldest entry, and the restore one cycle later
  // releases every younger one, so the queue is empty after such a pair. A
  // redirect at the edge before that named another entry named a younger one,
  // since the entry of the pair is the oldest held.
  function automatic void count_same_edge(int named, bit waited, bit after_younger);
    if (outgoing.size() > 0 && outgoing[0].trap)
      bench.same_edge_traps++;
    else
      bench.same_edge_mispredictions++;
    if (held_ids.size() > 1)
      bench.same_edge_younger++;
    if (ftq_depth != 0 && named == ftq_depth - 1)
      bench.same_edge_wraps++;
    if (ftq_depth != 0 && held_ids.size() == ftq_depth && !dec_ready)
      bench.same_edge_full++;
    if (waited)
      bench.same_edge_waited++;
    if (after_younger)
      bench.same_edge_after_younger++;
    bench.same_edge_cycle = bench.cycle;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  function automatic void drive();
    if (outgoing.size() > 0
        && (outgoing[0].same_edge || bench.cycle + 1 >= outgoing[0].not_before)) begin
      redirect_offered     <= !outgoing[0].same_edge;
      redirect_with_update <= outgoing[0].same_edge;
      bru_redirect_pc      <= outgoing[0].pc;
      bru_redirect_ftq_id  <= outgoing[0].ftq_id;
      bru_redirect_slot    <= outgoing[0].slot;
      bru_redirect_taken   <= outgoing[0].taken;
      bru_redirect_call    <= outgoing[0].call;
      bru_redirect_ret     <= outgoing[0].ret;
      redirect_timed       <= outgoing[0].timed;
    end else begin
      redirect_offered     <= 1'b0;
      redirect_with_update <= 1'b0;
      redirect_timed       <= 1'b0;
    end
    if (!update_busy && update_due()) begin
      update_busy           = 1'b1;
      bru_update_valid      <= 1'b1;
      bru_update_cond_mask  <= kept[0].cond_mask;
      bru_update_taken_mask <= kept[0].taken_mask;
      bru_update_exit_valid <= kept[0].exit_valid;
      bru_update_exit_slot  <= kept[0].exit_slot;
      bru_update_exit_kind  <= kept[0].exit_kind;
      bru_update_target     <= kept[0].exit_valid ? kept[0].exit_target : '0;
    end else if (!update_busy) begin
      bru_update_valid <= 1'b0;
    end
    bench.redirect_waiting = planned_valid || outgoing.size() > 0;
  endfunction

  function automatic void step();
    if ($isunknown({dec_valid, bru_redirect_ready, bru_update_ready}))
      bench.fail("unknown decode valid or branch unit ready");
    if (dec_valid && dec_ready)
      take_block();
    if (bru_redirect_valid && bru_redirect_ready)
      redirect_accepted();
    else if (bru_redirect_valid && initialised)
      bench.fail("bru_redirect_ready low after the initialisation sweep");
    update_waits = bru_update_valid && !bru_update_ready ? update_waits + 1 : 0;
    if (update_waits > 0)
      bench.update_wait_cycles++;
    if (update_waits > 3)
      bench.fail("bru_update_ready low for more than three cycles");
    if (bru_update_valid && bru_update_ready) begin
      if (same_edge_armed) begin
        if (kept[0].exit_valid && kept[0].exit_kind == EXIT_INDIRECT)
          trained[{kept[0].block, kept[0].exit_slot}] = 1'b1;
        same_edge_armed = 1'b0;
        stall_wanted    = 1'b0;
      end
      void'(kept.pop_front());
      update_busy = 1'b0;
      bench.updates_taken++;
      bench.activity_cycle = bench.cycle;
    end
    // Bad input: with drop_trap_updates a trapped entry gets no update.
    if (!update_busy && update_due() && kept[0].no_update)
      void'(kept.pop_front());

    // Each kept block holds its entry until its update is taken.
    if (kept.size() > bench.ftq_most_held)
      bench.ftq_most_held = kept.size();
    if (ftq_depth != 0 && kept.size() > ftq_depth)
      bench.fail($sformatf("%0d blocks held without their update, FTQ depth %0d", kept.size(),
                           ftq_depth));

    if (bench.inject_pending && !planned_valid && outgoing.size() == 0 && kept.size() > 0
        && !discarding && (!bench.inject_after_valid || kept[$].block == bench.inject_after))
      inject_redirect();
    if (dec_valid)
      offer_cycle = bench.cycle;
    if (planned_valid && planned.same_edge)
      arm_same_edge();
    else if (planned_valid && bench.cycle + 1 >= planned.not_before)
      release_planned();
    drive();
    if (bench.progress_watch && bench.path_active
        && bench.cycle > bench.progress_cycle + 3000)
      bench.fail($sformatf("no instruction of the path for 3000 cycles, path at %s",
                           pc_text(expected_pc)));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_edges = 0;
        if (random == null || drawn_seed_count != bench.seed_count) begin
          random           = bench.agent_random(2);
          drawn_seed_count = bench.seed_count;
        end
      end else begin
        reset_edges++;
      end
      clear_state();
      bench.path_active      = 1'b0;
      bench.redirect_waiting = 1'b0;
      redirect_offered     <= bench.hold_valids_in_reset && reset_edges < 2;
      redirect_with_update <= 1'b0;
      bru_update_valid     <= bench.hold_valids_in_reset && reset_edges < 2;
      redirect_timed       <= 1'b0;
    end else begin
      check_order();
      if (in_reset)
        start();
      in_reset = 1'b0;
      step();
    end
  end

  // The decode agent reads the stall at the rising edge, so it changes at a
  // falling edge and every simulator sees the same value.
  bit stall_applied = 1'b0;

  always @(negedge clk) begin
    if (stall_wanted != stall_applied) begin
      bench.decode_stall = stall_wanted;
      stall_applied      = stall_wanted;
    end
  end

  // Fetch needs a first redirect with the start address. It is offered from
  // the first edge after the reset and taken when the sweep ends.
  function automatic void start();
    redirect_t redirect;
    release_cycle = bench.cycle;
    bench.path.restart();
    bench.progress_cycle = bench.cycle;
    redirect             = '{default: '0};
    redirect.pc          = bench.start_pc;
    redirect.taken       = 1'b1;
    redirect.start       = 1'b1;
    outgoing.push_back(redirect);
  endfunction

endmodule
