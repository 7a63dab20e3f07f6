// ============================================================================
// found_mark_tb.sv
// Way-find mark against waits, flushes, refills and upsets
// ============================================================================

`timescale 1ns / 1ps

module found_mark_tb;

  localparam real         HCLK_PERIOD_NS  = 2.000;
  localparam real         AHB_HOLD_NS     = 0.1;
  localparam int          RESET_CYCLES    = 12;
  localparam int          SWEEP_LIMIT     = 400;
  localparam int          AHB_LIMIT       = 64;
  localparam int          FLUSH_LIMIT     = 2000;
  localparam int          QUIET_CYCLES    = 20;
  localparam int          QUIET_LIMIT     = 3000;
  localparam int          EVENT_LIMIT     = 400;
  localparam int          DELIVERY_LIMIT  = 2000;
  localparam int          SETTLE_CYCLES   = 200;
  localparam int          SETTLE_LIMIT    = 8000;
  localparam int          OWED_LIMIT      = 15;
  localparam int          RUN_LIMIT       = 400000;
  localparam int          FAULT_QUIET     = 40;
  localparam logic [38:0] CODE_BASE       = 39'h0_1357_0000;
  localparam logic [31:0] CTRL_NO_NLP     = 32'h5;

  localparam int          WAIT_ROUNDS     = 18;
  localparam int          FLUSH_ROUNDS    = 4;
  localparam int          FLUSH_SCAN_LOW  = -14;
  localparam int          FLUSH_SCAN_HIGH = 10;
  localparam int          REFILL_ROUNDS   = 20;
  localparam int          FAULT_ROUNDS    = 12;
  localparam int          UPSET_ROUNDS    = 8;
  localparam int          RESTEER_WINDOW  = 1500;
  localparam int          RESTEER_BLOCKS  = 16;

  // Each part must reach its case at least this often.
  localparam int          WAIT_NEEDED     = 4;
  localparam int          FLUSH_NEEDED    = 3;
  localparam int          REFILL_NEEDED   = 2;
  localparam int          FAULT_NEEDED    = 2;
  localparam int          UPSET_NEEDED    = 4;
  localparam int          ALIAS_NEEDED    = 20;
  localparam int          WINDOW_BLOCKS   = 20;

  // T's check follows the first free FTQ entry within this many cycles.
  // T's second lookup after a miss comes only once the refill of M has
  // ended, 12 cycles or more later in the variant between the beats.
  localparam int          CHECK_WITHIN    = 10;

  typedef logic [36:0] pc_t;
  typedef logic [26:0] vpn_t;
  typedef logic [27:0] ppn_t;
  typedef logic [37:0] word_address_t;
  typedef logic [33:0] line_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         rst_n   = 1'b0;
  logic         hclk    = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [33:0]  dec_pc;
  logic [7:0]   dec_slot_valid;
  logic [255:0] dec_instr;
  logic [4:0]   dec_ftq_id;
  logic         dec_pred_taken;
  logic [2:0]   dec_pred_slot;
  logic [36:0]  dec_pred_target;
  logic         dec_page_fault;
  logic         dec_access_fault;

  logic         bru_redirect_valid    = 1'b0;
  logic         bru_redirect_ready;
  logic [36:0]  bru_redirect_pc       = '0;
  logic [4:0]   bru_redirect_ftq_id   = '0;
  logic [2:0]   bru_redirect_slot     = '0;
  logic         bru_redirect_taken    = 1'b0;
  logic         bru_redirect_call     = 1'b0;
  logic         bru_redirect_ret      = 1'b0;
  logic         bru_update_valid      = 1'b0;
  logic         bru_update_ready;
  logic [7:0]   bru_update_cond_mask  = '0;
  logic [7:0]   bru_update_taken_mask = '0;
  logic         bru_update_exit_valid = 1'b0;
  logic [2:0]   bru_update_exit_slot  = '0;
  logic [1:0]   bru_update_exit_kind  = '0;
  logic [36:0]  bru_update_target     = '0;

  logic         itlb_req_valid;
  logic         itlb_req_ready  = 1'b0;
  logic [26:0]  itlb_req_vpn;
  logic         itlb_resp_valid = 1'b0;
  logic [27:0]  itlb_resp_ppn   = '0;
  logic         itlb_resp_fault = 1'b0;

  logic         rfl_req_valid;
  logic         rfl_req_ready  = 1'b0;
  logic [33:0]  rfl_req_paddr;
  logic         rfl_beat_valid = 1'b0;
  logic         rfl_beat_ready;
  logic [255:0] rfl_beat_data  = '0;
  logic         rfl_beat_error = 1'b0;

  logic         ahb_hsel   = 1'b0;
  logic [3:0]   ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  ifu dut (.*);

  // The upset part reaches the tag words through a probe in every model of
  // the 128x64 macro. Only the two under the tag wrappers answer.
  bind fakeram7_128x64 found_mark_tag_access u_found_mark_tag_access (.memory(memory));

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint unsigned cycle        = 0;
  bit              running      = 1'b0;
  bit              failed       = 1'b0;
  string           stage        = "reset";
  string           part         = "wait";
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  int              seed         = 1;

  // The reason is printed before $error, since a simulator may stop at the
  // error itself.
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s, in %s (%0.3f ns, cycle %0d)", message, stage, $realtime, cycle);
      $error("%s", message);
    end
    $finish;
  endfunction

  function automatic int draw(int below);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(below));
  endfunction

  // ==========================================================================
  // Program
  // ==========================================================================

  pc_t         jump_targets  [pc_t];
  logic [31:0] special_words [word_address_t];
  int          line_versions [line_t];

  function automatic string pc_text(pc_t pc);
    return $sformatf("%010h", {pc, 2'b00});
  endfunction

  function automatic pc_t block_pc(vpn_t vpn, int line, int half, int slot);
    return {vpn, 6'(line), 1'(half), 3'(slot)};
  endfunction

  // A Gray code of the page keeps frames distinct, also for pages that
  // share their cache sets.
  function automatic ppn_t frame_of(vpn_t vpn);
    return {1'b1, vpn ^ (vpn >> 1)};
  endfunction

  function automatic word_address_t physical_word(pc_t pc);
    return {frame_of(pc[36:10]), pc[9:0]};
  endfunction

  function automatic line_t physical_line(pc_t pc);
    return {frame_of(pc[36:10]), pc[9:4]};
  endfunction

  function automatic int set_of(pc_t pc);
    return int'(pc[10:4]);
  endfunction

  function automatic int version_of(line_t line);
    return line_versions.exists(line) ? line_versions[line] : 0;
  endfunction

  function automatic logic [31:0] jump_word(longint offset_bytes);
    logic [20:0] offset;
    offset = 21'(offset_bytes);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'd0, 7'b1101111};
  endfunction

  // A jal keeps its place and value in every version. Every other word is
  // an addi whose fields come from its physical address and the version of
  // its line, so a word of another frame, another place or an earlier
  // content fails the data check.
  function automatic logic [31:0] word_at(word_address_t address, int content);
    logic [63:0] mixed;
    if (special_words.exists(address))
      return special_words[address];
    mixed = ({26'd0, address} ^ (64'(content) << 40)) * 64'h9E37_79B9_7F4A_7C15;
    return {mixed[63:52], mixed[51:47], 3'b000, mixed[46:42], 7'b0010011};
  endfunction

  function automatic logic [255:0] beat_data(line_t line, int beat, int content);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = word_at({line, beat[0], slot[2:0]}, content);
    return data;
  endfunction

  function automatic void place_jump(pc_t from, pc_t to);
    longint offset;
    offset = (longint'(to) - longint'(from)) * 4;
    if (offset >= 1048576 || offset < -1048576)
      fail($sformatf("jump from %s to %s out of reach", pc_text(from), pc_text(to)));
    jump_targets[from]                = to;
    special_words[physical_word(from)] = jump_word(offset);
  endfunction

  // The exit is the first jal from the entry slot on, else slot 7 with the
  // next block at slot 0.
  function automatic void program_exit(pc_t pc, output int exit_slot, output bit taken,
                                       output pc_t next);
    pc_t slot_pc;
    exit_slot = 7;
    taken     = 1'b0;
    next      = {pc[36:3] + 34'd1, 3'd0};
    for (int slot = int'(pc[2:0]); slot < 8; slot++) begin
      slot_pc = {pc[36:3], 3'(slot)};
      if (jump_targets.exists(slot_pc)) begin
        exit_slot = slot;
        taken     = 1'b1;
        next      = jump_targets[slot_pc];
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Blocks of the parts
  // --------------------------------------------------------------------------

  // Chain page C holds the five chain blocks S0 to S4 in lines a to a+2,
  // and the run chain R0 to U1 in lines b to b+3. V lies on page C+2 in
  // the set of U1's line. T lies on the odd page D, and its set is shared
  // by three fillers and the miss lines on pages D+2, D+4 and so on. The
  // resteer loop runs on pages P and P+2, which share their sets.
  vpn_t page_c;
  vpn_t page_d;
  vpn_t page_p;
  pc_t  chain_pc   [5];
  pc_t  run_pc     [6];
  pc_t  v_pc;
  pc_t  t_pc;
  pc_t  filler_pc  [3];
  pc_t  miss_pc    [REFILL_ROUNDS];
  pc_t  resteer_pc [RESTEER_BLOCKS];

  function automatic void build_program();
    int chain_line;
    int run_line;
    int t_line;
    int offsets [8];
    int used [int];
    int pick;

    page_c = CODE_BASE[38:12];
    page_d = page_c + 27'd5;
    page_p = page_c + 27'd64;

    chain_line  = 2 + draw(8);
    chain_pc[0] = block_pc(page_c, chain_line, 0, draw(8));
    chain_pc[1] = block_pc(page_c, chain_line, 1, 0);
    chain_pc[2] = block_pc(page_c, chain_line + 1, 0, 0);
    chain_pc[3] = block_pc(page_c, chain_line + 1, 1, 0);
    chain_pc[4] = block_pc(page_c, chain_line + 2, 0, 0);

    t_line = draw(64);
    t_pc   = block_pc(page_d, t_line, draw(2), draw(8));
    place_jump({chain_pc[4][36:3], 3'(draw(8))}, t_pc);
    place_jump({t_pc[36:3], 3'(int'(t_pc[2:0]) + draw(8 - int'(t_pc[2:0])))}, chain_pc[0]);

    // The run chain starts in the second half of line b, so that U1 opens
    // line b+3, which lies in another way than the line before it.
    run_line  = 16 + draw(8);
    run_pc[0] = block_pc(page_c, run_line, 1, draw(8));
    run_pc[1] = block_pc(page_c, run_line + 1, 0, 0);
    run_pc[2] = block_pc(page_c, run_line + 1, 1, 0);
    run_pc[3] = block_pc(page_c, run_line + 2, 0, 0);
    run_pc[4] = block_pc(page_c, run_line + 2, 1, 0);
    run_pc[5] = block_pc(page_c, run_line + 3, 0, 0);
    v_pc      = block_pc(page_c + 27'd2, run_line + 3, 0, 0);
    place_jump({run_pc[5][36:3], 3'(draw(8))}, run_pc[0]);
    place_jump({v_pc[36:3], 3'd7}, run_pc[0]);

    for (int filler = 0; filler < 3; filler++)
      filler_pc[filler] = block_pc(page_d + 27'(2 * (filler + 1)), t_line, 0, 0);
    for (int filler = 0; filler < 3; filler++)
      place_jump({filler_pc[filler][36:3], 3'd7}, filler < 2 ? filler_pc[filler + 1] : chain_pc[0]);
    for (int miss = 0; miss < REFILL_ROUNDS; miss++) begin
      miss_pc[miss] = block_pc(page_d + 27'(8 + 2 * miss), t_line, 0, 0);
      place_jump({miss_pc[miss][36:3], 3'd7}, chain_pc[0]);
    end

    // Eight line offsets among 32 to 63, each used on both pages, so that
    // every jump of the loop lands in a set that also holds a line of the
    // other page.
    for (int index = 0; index < 8; index++) begin
      do
        pick = 32 + draw(32);
      while (used.exists(pick));
      used[pick]     = 1;
      offsets[index] = pick;
    end
    for (int block = 0; block < RESTEER_BLOCKS; block++)
      resteer_pc[block] = block_pc(page_p + 27'(2 * (block % 2)), offsets[block / 2], draw(2), draw(8));
    for (int block = 0; block < RESTEER_BLOCKS; block++)
      place_jump({resteer_pc[block][36:3],
                  3'(int'(resteer_pc[block][2:0]) + draw(8 - int'(resteer_pc[block][2:0])))},
                 resteer_pc[(block + 1) % RESTEER_BLOCKS]);
  endfunction

  // ==========================================================================
  // Decode stream and branch unit
  // ==========================================================================

  typedef struct {
    longint unsigned due;
    int              exit_slot;
    bit              taken;
    pc_t             next;
  } update_t;

  pc_t             expected_pc      = '0;
  bit              stream_started   = 1'b0;
  bit              stream_stopped   = 1'b0;
  longint unsigned blocks_taken     = 0;
  longint unsigned faults_taken     = 0;
  int              last_id          = -1;
  int              last_exit_slot   = 0;
  int              learnt_depth     = 0;
  update_t         updates [$];
  bit              held_ids [int];
  int              held_order [$];
  longint unsigned updates_taken    = 0;
  bit              hold_updates     = 1'b0;

  // The block that a case waits for, with the cycle of its delivery
  pc_t             watch_pc         = '0;
  longint unsigned watch_since      = 0;
  longint unsigned watch_cycle      = 0;

  // A page fault is accepted only on the block whose own check the I-TLB
  // answered with a fault in time.
  pc_t             fault_pc         = '0;
  bit              fault_armed      = 1'b0;
  bit              fault_in_time    = 1'b0;

  function automatic void take_block();
    pc_t         pc;
    pc_t         next;
    int          exit_slot;
    bit          taken;
    logic [7:0]  slots;
    logic [31:0] word;
    int          content;
    if ($isunknown({dec_pc, dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot,
                    dec_pred_target, dec_page_fault, dec_access_fault}))
      fail("unknown bits on the decode port");
    if (!stream_started)
      fail("block delivered before the first redirect");
    pc = expected_pc;
    if (stream_stopped)
      fail($sformatf("block %s delivered after the faulted block and before a redirect",
                     pc_text({dec_pc, 3'd0})));
    if (dec_pc != pc[36:3])
      fail($sformatf("block %s delivered where the program goes to %s", pc_text({dec_pc, 3'd0}),
                     pc_text(pc)));
    if (dec_access_fault)
      fail($sformatf("block %s with access fault, though no beat returns an error", pc_text(pc)));
    program_exit(pc, exit_slot, taken, next);

    if (dec_page_fault) begin
      if (!(fault_armed && fault_in_time && pc == fault_pc))
        fail($sformatf("block %s with page fault, though no check of it was answered with a fault in time",
                       pc_text(pc)));
      if (dec_slot_valid != 8'd0)
        fail($sformatf("faulted block %s with slot valid %08b, 00000000 expected", pc_text(pc),
                       dec_slot_valid));
      stream_stopped = 1'b1;
      hold_updates   = 1'b1;
      faults_taken++;
    end else begin
      if (fault_armed && fault_in_time && pc == fault_pc)
        fail($sformatf("block %s delivered with its words, though its own check was answered with a fault in time",
                       pc_text(pc)));
      slots = '0;
      for (int slot = int'(pc[2:0]); slot <= exit_slot; slot++)
        slots[slot] = 1'b1;
      if (dec_slot_valid != slots)
        fail($sformatf("block %s with slot valid %08b, %08b expected", pc_text(pc), dec_slot_valid,
                       slots));
      content = version_of(physical_line(pc));
      for (int slot = int'(pc[2:0]); slot <= exit_slot; slot++) begin
        word = word_at(physical_word({dec_pc, 3'(slot)}), content);
        if (dec_instr[32*slot +: 32] !== word)
          fail($sformatf("instruction %08h at %s, where its own frame %07h holds %08h in version %0d",
                         dec_instr[32*slot +: 32], pc_text({dec_pc, 3'(slot)}),
                         frame_of(pc[36:10]), word, content));
      end
      if (dec_pred_taken !== taken || int'(dec_pred_slot) != exit_slot || dec_pred_target != next)
        fail($sformatf("block %s exits taken %0b at slot %0d to %s, the program %0b at slot %0d to %s",
                       pc_text(pc), dec_pred_taken, dec_pred_slot, pc_text(dec_pred_target), taken,
                       exit_slot, pc_text(next)));
    end

    // FTQ identifiers count up and wrap at the depth, which is learnt at the
    // first wrap, and never name an entry that still waits for its update.
    if (held_ids.exists(int'(dec_ftq_id)))
      fail($sformatf("block %s with FTQ identifier %0d, whose entry waits for its update",
                     pc_text(pc), dec_ftq_id));
    if (last_id >= 0) begin
      if (dec_ftq_id == 5'd0 && learnt_depth == 0 && last_id >= 11)
        learnt_depth = last_id + 1;
      else if (!(int'(dec_ftq_id) == last_id + 1
                 || (dec_ftq_id == 5'd0 && last_id + 1 == learnt_depth)))
        fail($sformatf("FTQ identifier %0d after %0d, depth %0d learnt", dec_ftq_id, last_id,
                       learnt_depth));
    end
    last_id = int'(dec_ftq_id);
    held_ids[int'(dec_ftq_id)] = 1'b1;
    held_order.push_back(int'(dec_ftq_id));

    updates.push_back('{due: cycle + 3 + longint'(draw(4)), exit_slot: exit_slot,
                        taken: taken && !dec_page_fault, next: next});
    if (updates.size() > 1 && updates[$].due < updates[$-1].due)
      updates[$].due = updates[$-1].due;
    last_exit_slot = dec_page_fault ? int'(pc[2:0]) : exit_slot;
    if (pc == watch_pc && cycle > watch_since && watch_cycle == 0)
      watch_cycle = cycle;
    blocks_taken++;
    expected_pc = next;
  endfunction

  // A redirect names the youngest entry that decode has taken, whose
  // update is held back until the case lets it go.
  bit              redirect_planned = 1'b0;
  pc_t             redirect_target  = '0;
  logic [4:0]      redirect_id      = '0;
  logic [2:0]      redirect_slot    = '0;
  longint unsigned redirect_cycle   = 0;
  longint unsigned redirects        = 0;

  function automatic void drive_redirect();
    bru_redirect_valid <= redirect_planned;
    if (redirect_planned) begin
      bru_redirect_pc     <= redirect_target;
      bru_redirect_ftq_id <= redirect_id;
      bru_redirect_slot   <= redirect_slot;
      bru_redirect_taken  <= 1'b1;
    end
  endfunction

  function automatic void take_redirect();
    redirect_planned = 1'b0;
    stream_started   = 1'b1;
    stream_stopped   = 1'b0;
    expected_pc      = redirect_target;
    redirect_cycle   = cycle;
    redirects++;
  endfunction

  function automatic void take_update();
    void'(updates.pop_front());
    held_ids.delete(held_order.pop_front());
    updates_taken++;
  endfunction

  // A trapped block's update holds no branch and no exit.
  function automatic void drive_update();
    if (!hold_updates && updates.size() > 0 && updates[0].due <= cycle + 1) begin
      bru_update_valid      <= 1'b1;
      bru_update_cond_mask  <= 8'd0;
      bru_update_taken_mask <= 8'd0;
      bru_update_exit_valid <= updates[0].taken;
      bru_update_exit_slot  <= 3'(updates[0].exit_slot);
      bru_update_exit_kind  <= 2'd1;
      bru_update_target     <= updates[0].next;
    end else begin
      bru_update_valid      <= 1'b0;
    end
  endfunction

  // ==========================================================================
  // I-TLB
  // ==========================================================================

  // Every taken request is answered in order, after a latency drawn from
  // walk_shortest to walk_longest, with the frame of its page. A case can
  // refuse every request, refuse the next one only, or answer the next
  // taken request with a fault.
  typedef struct {
    longint unsigned due;
    vpn_t            vpn;
    bit              fault;
  } response_t;

  typedef struct {
    longint unsigned at;
    vpn_t            vpn;
    bit              taken;
  } request_t;

  response_t       responses [$];
  request_t        request_log [$];
  longint unsigned last_due       = 0;
  bit              refuse_all     = 1'b0;
  bit              refuse_next    = 1'b0;
  int              walk_shortest  = 1;
  int              walk_longest   = 1;
  int              fault_skip     = 0;
  int              fault_latency  = 1;
  longint unsigned requests       = 0;
  longint unsigned refusals       = 0;
  longint unsigned answers        = 0;
  longint unsigned alias_requests = 0;
  int              most_owed      = 0;

  function automatic void take_itlb_request();
    longint unsigned due;
    bit              fault;
    bit              alias_seen;
    alias_seen = 1'b0;
    foreach (responses[index])
      alias_seen |= responses[index].vpn != itlb_req_vpn;
    if (alias_seen)
      alias_requests++;
    fault = 1'b0;
    due   = cycle + longint'(walk_shortest + draw(walk_longest - walk_shortest + 1));
    if (fault_armed && !fault_in_time && itlb_req_vpn == fault_pc[36:10]) begin
      if (fault_skip > 0) begin
        fault_skip--;
      end else begin
        fault         = 1'b1;
        due           = cycle + longint'(fault_latency);
        fault_in_time = fault_latency == 1;
        fault_armed   = fault_in_time;
      end
    end
    if (responses.size() > 0 && due <= last_due)
      due = last_due + 1;
    if (fault && due != cycle + longint'(fault_latency))
      fail("the fault answer could not be given at its latency, behind earlier answers");
    last_due = due;
    responses.push_back('{due: due, vpn: itlb_req_vpn, fault: fault});
    request_log.push_back('{at: cycle, vpn: itlb_req_vpn, taken: 1'b1});
    requests++;
    if (responses.size() > OWED_LIMIT)
      fail($sformatf("%0d I-TLB requests taken and not yet answered, %0d at most", responses.size(),
                     OWED_LIMIT));
    if (responses.size() > most_owed)
      most_owed = responses.size();
  endfunction

  function automatic void refuse_itlb_request();
    request_log.push_back('{at: cycle, vpn: itlb_req_vpn, taken: 1'b0});
    refusals++;
    refuse_next = 1'b0;
  endfunction

  function automatic void drive_itlb();
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
      itlb_resp_valid <= 1'b1;
      itlb_resp_fault <= responses[0].fault;
      itlb_resp_ppn   <= responses[0].fault ? ppn_t'(draw(1 << 28)) : frame_of(responses[0].vpn);
      void'(responses.pop_front());
      answers++;
    end else begin
      itlb_resp_valid <= 1'b0;
      itlb_resp_fault <= 1'(draw(2));
      itlb_resp_ppn   <= ppn_t'(draw(1 << 28));
    end
    itlb_req_ready <= !(refuse_all || refuse_next);
  endfunction

  // Cycle of the first taken request for the page after a cycle, or 0
  function automatic longint unsigned taken_request(vpn_t vpn, longint unsigned after);
    foreach (request_log[index])
      if (request_log[index].at > after && request_log[index].taken
          && request_log[index].vpn == vpn)
        return request_log[index].at;
    return 0;
  endfunction

  function automatic int taken_between(vpn_t vpn, longint unsigned after,
                                       longint unsigned ending);
    int count;
    count = 0;
    foreach (request_log[index])
      if (request_log[index].at > after && request_log[index].at < ending
          && request_log[index].taken && request_log[index].vpn == vpn)
        count++;
    return count;
  endfunction

  // The first request after a cycle, taken or not, must be for the page.
  function automatic void first_request_is(vpn_t vpn, longint unsigned after, string which);
    foreach (request_log[index])
      if (request_log[index].at > after) begin
        if (request_log[index].vpn != vpn)
          fail($sformatf("I-TLB request for page %010h where %s for page %010h comes first",
                         {request_log[index].vpn, 12'd0}, which, {vpn, 12'd0}));
        return;
      end
    fail($sformatf("no I-TLB request after cycle %0d, where %s was due", after, which));
  endfunction

  // The first request after a cycle is a refused request for the page,
  // within the given number of cycles.
  function automatic bit refused_first(vpn_t vpn, longint unsigned after, int limit);
    foreach (request_log[index])
      if (request_log[index].at > after)
        return request_log[index].vpn == vpn && !request_log[index].taken
               && request_log[index].at <= after + longint'(limit);
    return 1'b0;
  endfunction

  // ==========================================================================
  // Memory side of the refill port
  // ==========================================================================

  typedef struct {
    longint unsigned at;
    line_t           line;
  } refill_t;

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              refill_content     = 0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
  refill_t         refill_log [$];
  bit              hold_second_beat   = 1'b0;

  // The memory side reads the line when it takes the request.
  function automatic void take_refill_request();
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    refill_content     = version_of(rfl_req_paddr);
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    refill_log.push_back('{at: cycle, line: rfl_req_paddr});
  endfunction

  function automatic void take_beat();
    beats_taken++;
    if (beats_taken == 2)
      refill_outstanding = 1'b0;
    else
      beat_due = cycle + 1 + longint'(draw(3));
  endfunction

  function automatic void drive_refill();
    if (rfl_beat_valid && !(rfl_beat_ready === 1'b1)) begin
      rfl_beat_valid <= 1'b1;
    end else if (refill_outstanding && beats_taken < 2 && cycle + 1 >= beat_due
                 && !(beats_taken == 1 && hold_second_beat)) begin
      rfl_beat_valid <= 1'b1;
      rfl_beat_data  <= beat_data(refill_line, beats_taken, refill_content);
      rfl_beat_error <= 1'b0;
    end else begin
      rfl_beat_valid <= 1'b0;
      rfl_beat_error <= 1'b0;
    end
    rfl_req_ready <= 1'b1;
  endfunction

  function automatic longint unsigned refill_taken(line_t line, longint unsigned after);
    foreach (refill_log[index])
      if (refill_log[index].at > after && refill_log[index].line == line)
        return refill_log[index].at;
    return 0;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (running) begin
      if (cycle > RUN_LIMIT)
        fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
      if ($isunknown({dec_valid, bru_redirect_ready, bru_update_ready, itlb_req_valid,
                      rfl_req_valid, rfl_beat_ready}))
        fail("unknown valid or ready at a core port");
      if (itlb_req_valid && $isunknown(itlb_req_vpn))
        fail("unknown bits on the I-TLB request");
      if (rfl_req_valid && $isunknown(rfl_req_paddr))
        fail("unknown bits on the refill request");
      if (stream_started && !bru_redirect_ready)
        fail("bru_redirect_ready low after the initialisation sweep");

      // Transfers at this edge
      if (dec_valid && dec_ready)
        take_block();
      if (bru_redirect_valid && bru_redirect_ready)
        take_redirect();
      if (bru_update_valid && bru_update_ready)
        take_update();
      if (rfl_beat_valid && rfl_beat_ready)
        take_beat();
      if (rfl_req_valid && rfl_req_ready)
        take_refill_request();
      if (itlb_req_valid && itlb_req_ready)
        take_itlb_request();
      else if (itlb_req_valid)
        refuse_itlb_request();

      // Outputs for the next edge
      drive_redirect();
      drive_update();
      drive_itlb();
      drive_refill();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE     = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ   = 2'b10;
  localparam logic [5:0] REGISTER_CTRL  = 6'h00;
  localparam logic [5:0] REGISTER_FLUSH = 6'h04;

  // Returns at the edge that ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [5:0] offset,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    bit error_cycle;
    int waited;
    @(posedge hclk);
    #AHB_HOLD_NS;
    ahb_hsel   = 1'b1;
    ahb_haddr  = offset[5:2];
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);
    #AHB_HOLD_NS;
    ahb_hsel    = 1'b0;
    ahb_htrans  = TRANS_IDLE;
    ahb_hwrite  = 1'b0;
    ahb_hwdata  = write_data;
    error_cycle = 1'b0;
    waited      = 0;
    forever begin
      @(posedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown hreadyout or hresp");
      if (ahb_hreadyout)
        break;
      error_cycle = ahb_hresp;
      waited++;
      if (waited > AHB_LIMIT)
        fail($sformatf("data phase at offset %02h still open after %0d hclk cycles", offset,
                       AHB_LIMIT));
    end
    if (ahb_hresp)
      fail($sformatf("%s of register %02h ended with ERROR", write ? "write" : "read", offset));
    if (!write && $isunknown(ahb_hrdata))
      fail("unknown read data");
    read_data = ahb_hrdata;
  endtask

  longint unsigned flush_write_cycle = 0;
  longint unsigned flushes           = 0;

  // The new words of the line are in memory before the FLUSH write goes
  // out, as software would store them first. FLUSH must then read 1 while
  // the flush runs and 0 once it has ended.
  task automatic flush_with_new_words(line_t line);
    logic [31:0]     data;
    bit              seen_running;
    longint unsigned start;
    line_versions[line] = version_of(line) + 1;
    flush_write_cycle   = cycle;
    ahb_transfer(1'b1, REGISTER_FLUSH, 32'h1, data);
    seen_running = 1'b0;
    start        = cycle;
    forever begin
      ahb_transfer(1'b0, REGISTER_FLUSH, '0, data);
      if (data[0])
        seen_running = 1'b1;
      else if (seen_running)
        break;
      if (cycle > start + FLUSH_LIMIT)
        fail($sformatf("FLUSH %s %0d cycles after its write",
                       seen_running ? "still reads 1" : "never read 1", FLUSH_LIMIT));
    end
    flushes++;
  endtask

  // ==========================================================================
  // Tag words
  // ==========================================================================

  // Filled by the probes: the tag macros found, then the way of a search
  int          tag_macros    = 0;
  int          upset_set     = 0;
  ppn_t        upset_frame   = '0;
  int          upset_bit     = 0;
  int          upset_way     = -1;
  int          upset_matches = 0;
  event        upset_search;
  event        upset_apply;

  // ==========================================================================
  // Case steps
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // No request, answer, refill or beat for QUIET_CYCLES in a row
  task automatic wait_quiet();
    int              quiet;
    longint unsigned start;
    quiet = 0;
    start = cycle;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      if (itlb_req_valid || responses.size() > 0 || rfl_req_valid || refill_outstanding)
        quiet = 0;
      else
        quiet++;
      if (cycle > start + QUIET_LIMIT)
        fail($sformatf("fetch never stood still within %0d cycles", QUIET_LIMIT));
    end
  endtask

  // Called at a falling edge, the redirect is offered from the next rising
  // edge on and taken at the one after.
  task automatic redirect_now(pc_t target, int id, int slot);
    longint unsigned start;
    redirect_target  = target;
    redirect_id      = 5'(id);
    redirect_slot    = 3'(slot);
    redirect_planned = 1'b1;
    start            = cycle;
    while (redirect_planned) begin
      @(negedge clk);
      if (cycle > start + EVENT_LIMIT)
        fail($sformatf("redirect to %s not taken within %0d cycles", pc_text(target), EVENT_LIMIT));
    end
  endtask

  task automatic plan_redirect(pc_t target, int id, int slot);
    @(negedge clk);
    redirect_now(target, id, slot);
  endtask

  // The first redirect names entry 0, which is not yet allocated.
  task automatic start_stream(pc_t target);
    dec_ready = 1'b1;
    plan_redirect(target, 0, 0);
  endtask

  // Decode stalls and updates wait. Once fetch stands still, the youngest
  // entry that decode took must still wait for its update, since the
  // redirect names it. Where its update has gone, decode takes one more
  // block.
  task automatic prepare_case();
    int tries;
    @(negedge clk);
    dec_ready    = 1'b0;
    hold_updates = 1'b1;
    wait_quiet();
    tries = 0;
    while (held_order.size() == 0) begin
      dec_ready = 1'b1;
      @(negedge clk);
      dec_ready = 1'b0;
      wait_quiet();
      tries++;
      if (tries > 20)
        fail("no block left whose update waits, for the redirect to name");
    end
  endtask

  task automatic case_redirect(pc_t target);
    plan_redirect(target, last_id, last_exit_slot);
  endtask

  // Cycle at which the first taken request for the page follows the cycle
  task automatic wait_lookup(vpn_t vpn, longint unsigned after, int limit,
                             output longint unsigned at);
    longint unsigned start;
    start = cycle;
    at    = taken_request(vpn, after);
    while (at == 0) begin
      @(negedge clk);
      at = taken_request(vpn, after);
      if (cycle > start + limit)
        fail($sformatf("not reached: no restart lookup of page %010h within %0d cycles",
                       {vpn, 12'd0}, limit));
    end
  endtask

  task automatic watch_block(pc_t pc);
    watch_pc    = pc;
    watch_since = cycle;
    watch_cycle = 0;
  endtask

  task automatic wait_watched(string reason);
    longint unsigned start;
    start = cycle;
    while (watch_cycle == 0) begin
      @(negedge clk);
      if (cycle > start + DELIVERY_LIMIT)
        fail($sformatf("block %s not delivered within %0d cycles of %s", pc_text(watch_pc),
                       DELIVERY_LIMIT, reason));
    end
  endtask

  // Fetch runs until no line has been requested for SETTLE_CYCLES, so that
  // every line of the loop is cached.
  task automatic settle_refills();
    longint unsigned start;
    longint unsigned blocks_before;
    start         = cycle;
    blocks_before = blocks_taken;
    forever begin
      @(negedge clk);
      if ((refill_log.size() == 0 || cycle > refill_log[$].at + SETTLE_CYCLES)
          && !refill_outstanding && blocks_taken > blocks_before + 20)
        break;
      if (cycle > start + SETTLE_LIMIT)
        fail($sformatf("set-up not reached: lines still requested %0d cycles after cycle %0d",
                       SETTLE_LIMIT, start));
    end
  endtask

  task automatic resume_after_case();
    hold_updates = 1'b0;
    dec_ready    = 1'b1;
  endtask

  // Chain restart: S4 resteers into T while decode stalls with the queue
  // full, so T's hit has no credit and waits in the saved position.
  // Returns the cycle of T's restart lookup.
  task automatic chain_to_t(output longint unsigned lookup);
    case_redirect(chain_pc[0]);
    hold_updates = 1'b0;
    wait_lookup(page_d, redirect_cycle, EVENT_LIMIT, lookup);
  endtask

  // T's line was requested after its restart lookup, so T missed there and
  // did not wait with the mark.
  function automatic bit t_missed(longint unsigned lookup);
    return refill_taken(physical_line(t_pc), lookup) != 0;
  endfunction

  // ==========================================================================
  // Part wait
  // ==========================================================================

  int reached_refused = 0;
  int reached_walked  = 0;
  int reached_run     = 0;
  int missed_lookups  = 0;

  // T waits in the saved position. When decode takes blocks again, the
  // I-TLB refuses or walks on every request until T is delivered, so only
  // the mark can deliver it.
  task automatic found_wait_case(bit walk);
    longint unsigned lookup;
    longint unsigned resumed;
    prepare_case();
    chain_to_t(lookup);
    wait_cycles(3 + draw(24));
    if (t_missed(lookup)) begin
      missed_lookups++;
      resume_after_case();
      settle_refills();
      return;
    end

    resumed = cycle;
    if (walk) begin
      walk_shortest = 2;
      walk_longest  = 3;
    end else begin
      refuse_all = 1'b1;
    end
    watch_block(t_pc);
    dec_ready = 1'b1;
    wait_watched(walk ? "decode taking blocks again, with every I-TLB answer 2 or 3 cycles late"
                      : "decode taking blocks again, with every I-TLB request refused");
    refuse_all    = 1'b0;
    walk_shortest = 1;
    walk_longest  = 1;
    first_request_is(page_d, resumed, "the check of T");
    if (walk) begin
      if (taken_between(page_d, resumed, watch_cycle) == 1)
        reached_walked++;
    end else begin
      reached_refused++;
    end
    resume_after_case();
  endtask

  // The run chain fills the queue with R0 to U0, and U1's position, which
  // its sequential prediction gives in the way of V, waits in RUN. Issued
  // from there without the mark, U1 must restart and find its own way.
  task automatic run_wait_case();
    longint unsigned resumed;
    prepare_case();
    case_redirect(run_pc[0]);
    hold_updates = 1'b0;
    wait_quiet();
    resumed = cycle;
    watch_block(run_pc[5]);
    dec_ready = 1'b1;
    wait_watched("decode taking blocks again");
    if (taken_between(page_c, resumed, watch_cycle) >= 2)
      reached_run++;
    resume_after_case();
  endtask

  task automatic part_wait();
    stage = "set-up of part wait";
    start_stream(v_pc);
    settle_refills();
    prepare_case();
    case_redirect(chain_pc[0]);
    resume_after_case();
    settle_refills();

    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      stage = $sformatf("part wait, round %0d", round);
      case (round % 3)
        0:       found_wait_case(1'b0);
        1:       found_wait_case(1'b1);
        default: run_wait_case();
      endcase
    end

    $display("part wait: T delivered by the mark from the saved position %0d times with its check refused and %0d times with it answered late; U1 restarted from a position saved in RUN %0d times; T missed at its lookup %0d times",
             reached_refused, reached_walked, reached_run, missed_lookups);
    if (reached_refused < WAIT_NEEDED)
      fail($sformatf("not reached: T delivered by the mark with its check refused %0d times, %0d needed",
                     reached_refused, WAIT_NEEDED));
    if (reached_walked < WAIT_NEEDED)
      fail($sformatf("not reached: T delivered by the mark with its check answered late %0d times, %0d needed",
                     reached_walked, WAIT_NEEDED));
    if (reached_run < WAIT_NEEDED)
      fail($sformatf("not reached: U1 restarted from a position saved in RUN %0d times, %0d needed",
                     reached_run, WAIT_NEEDED));
  endtask

  // ==========================================================================
  // Part flush
  // ==========================================================================

  int    reached_swept  = 0;
  int    reached_before = 0;
  int    reached_after  = 0;
  string scan_landings  = "";

  // T's line gets new words and FLUSH is written while T waits. T must
  // then come from a refill with the new words.
  task automatic swept_wait_case(output longint unsigned chain_delay,
                                 output longint unsigned t_delay);
    longint unsigned lookup;
    longint unsigned refill;
    prepare_case();
    chain_to_t(lookup);
    chain_delay = taken_request(page_c, redirect_cycle) - redirect_cycle;
    t_delay     = lookup - redirect_cycle;
    wait_cycles(3);
    if (t_missed(lookup))
      fail($sformatf("set-up not reached: T's line %09h requested after T's lookup, though it was cached",
                     physical_line(t_pc)));
    flush_with_new_words(physical_line(t_pc));
    wait_cycles(2);
    refuse_next = 1'b1;
    watch_block(t_pc);
    dec_ready = 1'b1;
    wait_watched("decode taking blocks again after the flush");
    refill = refill_taken(physical_line(t_pc), flush_write_cycle);
    if (refill == 0 || refill > watch_cycle)
      fail($sformatf("block %s delivered after the flush without a refill of its line", pc_text(t_pc)));
    reached_swept++;
    resume_after_case();
  endtask

  // The FLUSH write goes out offset cycles after the redirect into the
  // chain, or before it for a negative offset. A restart lookup later than
  // in the cases without a flush shows that the sweep held it: S0's for a
  // flush before the chain, T's for a flush just before T's restart.
  task automatic scan_flush_case(int offset, longint unsigned chain_base, longint unsigned t_base);
    longint unsigned lookup;
    longint unsigned redirect_at;
    prepare_case();
    fork
      begin
        wait_cycles(offset > 0 ? offset : 0);
        flush_with_new_words(physical_line(t_pc));
      end
      begin
        wait_cycles(offset < 0 ? -offset : 0);
        case_redirect(chain_pc[0]);
        hold_updates = 1'b0;
      end
    join
    redirect_at = redirect_cycle;
    wait_lookup(page_d, redirect_at, FLUSH_LIMIT, lookup);
    wait_quiet();
    if (taken_request(page_c, redirect_at) - redirect_at > chain_base + 2) begin
      scan_landings = {scan_landings, "c"};
    end else if (lookup - redirect_at > t_base + 2) begin
      reached_before++;
      scan_landings = {scan_landings, "b"};
    end else begin
      reached_after++;
      scan_landings = {scan_landings, "w"};
    end
    refuse_next = 1'b1;
    watch_block(t_pc);
    dec_ready = 1'b1;
    wait_watched("decode taking blocks again after the flush");
    if (refill_taken(physical_line(t_pc), flush_write_cycle) == 0)
      fail($sformatf("block %s delivered after the flush without a refill of its line", pc_text(t_pc)));
    resume_after_case();
  endtask

  task automatic part_flush();
    longint unsigned chain_delay;
    longint unsigned t_delay;
    longint unsigned chain_base;
    longint unsigned t_base;
    stage = "set-up of part flush";
    start_stream(chain_pc[0]);
    settle_refills();

    chain_base = 0;
    t_base     = 0;
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      stage = $sformatf("part flush, round %0d", round);
      swept_wait_case(chain_delay, t_delay);
      if (chain_delay > chain_base)
        chain_base = chain_delay;
      if (t_delay > t_base)
        t_base = t_delay;
      settle_refills();
    end

    for (int offset = FLUSH_SCAN_LOW; offset <= FLUSH_SCAN_HIGH; offset++) begin
      stage = $sformatf("part flush, scan offset %0d", offset);
      scan_flush_case(offset, chain_base, t_base);
      settle_refills();
    end

    $display("part flush: T swept while waiting and refilled with new words %0d times; scan from offset %0d to %0d: %s (c restart of the chain held by the sweep, b restart of T held, w sweep after T's restart lookup)",
             reached_swept, FLUSH_SCAN_LOW, FLUSH_SCAN_HIGH, scan_landings);
    if (reached_swept < FLUSH_NEEDED)
      fail($sformatf("not reached: T swept while waiting %0d times, %0d needed", reached_swept,
                     FLUSH_NEEDED));
    if (reached_before == 0)
      fail("not reached: no flush of the scan held T's restart lookup");
    if (reached_after == 0)
      fail("not reached: no flush of the scan came after T's restart lookup");
  endtask

  // ==========================================================================
  // Part refill
  // ==========================================================================

  int reached_victim    = 0;
  int reached_mark_lost = 0;
  int refill_t_missed   = 0;
  int refill_no_miss    = 0;

  // Decode takes blocks while every update waits, until the FTQ is full.
  task automatic fill_ftq();
    @(negedge clk);
    dec_ready    = 1'b1;
    hold_updates = 1'b1;
    wait_quiet();
    if (dec_valid !== 1'b0 || held_order.size() < 12
        || (learnt_depth > 0 && held_order.size() != learnt_depth))
      fail($sformatf("set-up not reached: fetch stood still with %0d entries held, FTQ depth %0d learnt",
                     held_order.size(), learnt_depth));
  endtask

  // With every FTQ entry held, a redirect to a miss line M of T's set is
  // followed two or three edges later by a redirect to T, which cancels M's
  // restart. T's hit finds no free entry and waits while the refill
  // invalidates its victim and writes the new tag. Updates then free an
  // entry, after the refill or, in the second variant, between its beats.
  task automatic refill_wait_case(int round, int lag, bit between);
    longint unsigned lookup;
    longint unsigned resumed;
    longint unsigned start;
    longint unsigned t_refill;
    line_t           miss_line;
    miss_line = physical_line(miss_pc[round]);
    fill_ftq();
    case_redirect(miss_pc[round]);
    wait_cycles(lag);
    redirect_now(t_pc, last_id, last_exit_slot);
    wait_lookup(page_d, redirect_cycle, EVENT_LIMIT, lookup);
    wait_cycles(4);
    if (refill_taken(miss_line, redirect_cycle - 8 - lag) == 0 && !refill_outstanding) begin
      refill_no_miss++;
      resume_after_case();
      return;
    end

    hold_second_beat = between;
    start            = cycle;
    while (between ? beats_taken < 1 : refill_outstanding) begin
      @(negedge clk);
      if (cycle > start + EVENT_LIMIT)
        fail($sformatf("beats of line %09h not taken within %0d cycles", miss_line, EVENT_LIMIT));
    end
    wait_cycles(between ? 2 : 8);

    resumed      = cycle;
    refuse_next  = 1'b1;
    watch_block(t_pc);
    hold_updates = 1'b0;
    if (between) begin
      wait_cycles(12);
      hold_second_beat = 1'b0;
    end
    wait_watched("updates freeing FTQ entries after the refill");
    t_refill = refill_taken(physical_line(t_pc), lookup);
    if ((t_refill == 0 || t_refill > resumed) && refused_first(page_d, resumed, CHECK_WITHIN)) begin
      t_refill = refill_taken(physical_line(t_pc), resumed);
      if (taken_between(page_d, resumed, watch_cycle) > 0)
        reached_mark_lost++;
      if (t_refill != 0 && t_refill < watch_cycle)
        reached_victim++;
    end else begin
      refill_t_missed++;
    end
    resume_after_case();
  endtask

  task automatic part_refill();
    stage = "set-up of part refill";
    start_stream(filler_pc[0]);
    settle_refills();

    for (int round = 0; round < REFILL_ROUNDS; round++) begin
      stage = $sformatf("part refill, round %0d", round);
      refill_wait_case(round, round % 3 == 2 ? 1 : 0, (round / 4) % 2 == 1);
      settle_refills();
    end

    $display("part refill: T restarted after losing its mark to the refill %0d times, %0d of them with its way as the victim; T missed at its lookup %0d times, M's restart cancelled before its miss %0d times",
             reached_mark_lost, reached_victim, refill_t_missed, refill_no_miss);
    if (reached_victim < REFILL_NEEDED)
      fail($sformatf("not reached: T's way the victim of a refill while T waited %0d times, %0d needed",
                     reached_victim, REFILL_NEEDED));
  endtask

  // ==========================================================================
  // Part resteer
  // ==========================================================================

  task automatic resteer_window(int shortest, int longest);
    longint unsigned blocks_before;
    longint unsigned alias_before;
    longint unsigned requests_before;
    string           name;
    name  = $sformatf("part resteer, every I-TLB answer %0d to %0d cycles after its request",
                      shortest, longest);
    stage = name;
    @(negedge clk);
    walk_shortest   = shortest;
    walk_longest    = longest;
    most_owed       = 0;
    blocks_before   = blocks_taken;
    alias_before    = alias_requests;
    requests_before = requests;
    wait_cycles(RESTEER_WINDOW);
    $display("%s: %0d blocks, %0d requests, %0d taken while an answer for the other page was owed, %0d owed at most",
             name, blocks_taken - blocks_before, requests - requests_before,
             alias_requests - alias_before, most_owed);
    if (blocks_taken - blocks_before < WINDOW_BLOCKS)
      fail($sformatf("not reached: %0d blocks in %0d cycles, %0d needed",
                     blocks_taken - blocks_before, RESTEER_WINDOW, WINDOW_BLOCKS));
    if (alias_requests - alias_before < ALIAS_NEEDED)
      fail($sformatf("not reached: %0d requests taken while an answer for the other page was owed, %0d needed",
                     alias_requests - alias_before, ALIAS_NEEDED));
  endtask

  task automatic part_resteer();
    longint unsigned blocks_before;
    stage = "set-up of part resteer";
    start_stream(resteer_pc[0]);
    settle_refills();
    resteer_window(2, 2);
    resteer_window(3, 3);
    resteer_window(2, 3);
    stage = "recovery of part resteer";
    @(negedge clk);
    walk_shortest = 1;
    walk_longest  = 1;
    blocks_before = blocks_taken;
    wait_cycles(500);
    if (blocks_taken - blocks_before < 50)
      fail($sformatf("%0d blocks in 500 cycles after the last window", blocks_taken - blocks_before));
  endtask

  // ==========================================================================
  // Part fault
  // ==========================================================================

  int reached_fault_issued = 0;
  int reached_fault_waited = 0;
  int reached_late_fault   = 0;

  // T's own check is answered with a fault, in time or two cycles late,
  // either when T was issued by its way-find at once or after it waited in
  // the saved position. A fault in time must stop fetch at T until the
  // redirect. A late one is owed and dropped.
  task automatic fault_case(bit waited, bit late);
    longint unsigned lookup;
    prepare_case();
    fault_pc      = t_pc;
    fault_in_time = 1'b0;
    fault_latency = late ? 2 + draw(2) : 1;
    if (waited) begin
      chain_to_t(lookup);
      wait_cycles(3 + draw(12));
      if (t_missed(lookup))
        fail("set-up not reached: T missed at its lookup, though it was cached");
      fault_skip  = 0;
      fault_armed = 1'b1;
      watch_block(t_pc);
      dec_ready = 1'b1;
    end else begin
      fault_skip  = 1;
      fault_armed = 1'b1;
      watch_block(t_pc);
      case_redirect(t_pc);
      hold_updates = 1'b0;
      dec_ready    = 1'b1;
    end
    wait_watched("its restart");
    if (late) begin
      fault_armed = 1'b0;
      reached_late_fault++;
      resume_after_case();
      return;
    end

    wait_cycles(FAULT_QUIET);
    if (!stream_stopped)
      fail("fetch went on after the faulted block");
    fault_armed = 1'b0;
    if (waited)
      reached_fault_waited++;
    else
      reached_fault_issued++;
    plan_redirect(t_pc, last_id, last_exit_slot);
    resume_after_case();
  endtask

  task automatic part_fault();
    stage = "set-up of part fault";
    start_stream(chain_pc[0]);
    settle_refills();
    for (int round = 0; round < FAULT_ROUNDS; round++) begin
      stage = $sformatf("part fault, round %0d", round);
      fault_case(round % 2 == 1, round % 4 >= 2);
      settle_refills();
    end
    $display("part fault: T faulted by its own check in time %0d times issued at once and %0d times after waiting; late fault answers dropped %0d times",
             reached_fault_issued, reached_fault_waited, reached_late_fault);
    if (reached_fault_issued < FAULT_NEEDED || reached_fault_waited < FAULT_NEEDED
        || reached_late_fault < FAULT_NEEDED)
      fail($sformatf("not reached: faults in time %0d and %0d, late %0d, %0d of each needed",
                     reached_fault_issued, reached_fault_waited, reached_late_fault, FAULT_NEEDED));
  endtask

  // ==========================================================================
  // Part upset
  // ==========================================================================

  int reached_upset = 0;

  task automatic upset_case();
    longint unsigned lookup;
    longint unsigned upset_cycle;
    longint unsigned refill;
    int              bit_index;
    prepare_case();
    chain_to_t(lookup);
    wait_cycles(3);
    if (t_missed(lookup))
      fail("set-up not reached: T missed at its lookup, though it was cached");

    upset_set     = set_of(t_pc);
    upset_frame   = frame_of(page_d);
    upset_matches = 0;
    upset_way     = -1;
    -> upset_search;
    #0.01;
    if (upset_matches != 1)
      fail($sformatf("not reached: %0d ways of set %0d hold T's tag %07h valid with good parity, 1 expected",
                     upset_matches, upset_set, upset_frame));
    bit_index = draw(29);
    upset_bit = bit_index == 28 ? 30 : bit_index;
    -> upset_apply;
    #0.01;
    upset_cycle = cycle;

    refuse_next = 1'b1;
    watch_block(t_pc);
    @(negedge clk);
    dec_ready = 1'b1;
    wait_watched("decode taking blocks again after the upset");
    refill = refill_taken(physical_line(t_pc), upset_cycle);
    if (refill == 0 || refill > watch_cycle)
      fail($sformatf("block %s delivered without a refill after bit %0d of its tag in way %0d, set %0d was upset",
                     pc_text(t_pc), upset_bit, upset_way, upset_set));
    reached_upset++;
    resume_after_case();
  endtask

  task automatic part_upset();
    if (tag_macros != 2)
      fail($sformatf("not run: %0d tag macro models found under the block, 2 expected", tag_macros));
    stage = "set-up of part upset";
    start_stream(chain_pc[0]);
    settle_refills();
    for (int round = 0; round < UPSET_ROUNDS; round++) begin
      stage = $sformatf("part upset, round %0d", round);
      upset_case();
      settle_refills();
    end
    $display("part upset: T refilled after its tag word was upset while it waited %0d times",
             reached_upset);
    if (reached_upset < UPSET_NEEDED)
      fail($sformatf("not reached: %0d upsets, %0d needed", reached_upset, UPSET_NEEDED));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    int          sweep;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    if (part != "wait" && part != "flush" && part != "refill" && part != "resteer"
        && part != "fault" && part != "upset")
      fail($sformatf("no part %s; the parts are wait, flush, refill, resteer, fault and upset",
                     part));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    build_program();

    // Resets from the start, released as the interface asks
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n   = 1'b1;
    running = 1'b1;

    // Every taken jump resteers once the NLP is off.
    ahb_transfer(1'b1, REGISTER_CTRL, CTRL_NO_NLP, data);

    stage = "initialisation sweep";
    sweep = 0;
    while (bru_redirect_ready !== 1'b1) begin
      @(negedge clk);
      sweep++;
      if (sweep > SWEEP_LIMIT)
        fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset", sweep));
    end
    wait_cycles(8);

    case (part)
      "wait":    part_wait();
      "flush":   part_flush();
      "refill":  part_refill();
      "resteer": part_resteer();
      "fault":   part_fault();
      default:   part_upset();
    endcase

    $display("%0d blocks, %0d faulted, %0d redirects, %0d updates, %0d I-TLB requests, %0d answered, %0d refused, %0d refills, %0d flushes, FTQ depth %0d learnt",
             blocks_taken, faults_taken, redirects, updates_taken, requests, answers, refusals,
             refill_log.size(), flushes, learnt_depth);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// Tag word access
// ============================================================================

// Bound into every 128x64 macro model. The two that lie under the tag
// wrappers serve the bench's search and upset of a tag word.
module found_mark_tag_access (ref logic [63:0] memory [128]);

  int pair = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "g_tag[0]")
        pair = 0;
      if (path.substr(index, index + 7) == "g_tag[1]")
        pair = 1;
    end
    if (pair >= 0)
      found_mark_tb.tag_macros++;
  end

  // The word of each way: bit 31 valid, bit 30 parity over bits 27:0, and
  // the tag PA[39:12] in bits 27:0
  always @(found_mark_tb.upset_search) begin
    logic [31:0] word;
    if (pair >= 0)
      for (int half = 0; half < 2; half++) begin
        word = memory[found_mark_tb.upset_set][32*half +: 32];
        if (word[31] === 1'b1 && word[27:0] === found_mark_tb.upset_frame
            && word[30] === ^word[27:0]) begin
          found_mark_tb.upset_matches++;
          found_mark_tb.upset_way = 2 * pair + half;
        end
      end
  end

  always @(found_mark_tb.upset_apply) begin
    if (pair >= 0 && found_mark_tb.upset_way / 2 == pair)
      memory[found_mark_tb.upset_set][32 * (found_mark_tb.upset_way % 2) + found_mark_tb.upset_bit] =
        ~memory[found_mark_tb.upset_set][32 * (found_mark_tb.upset_way % 2) + found_mark_tb.upset_bit];
  end

endmodule
