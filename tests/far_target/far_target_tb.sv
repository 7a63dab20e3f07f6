// ============================================================================
// far_target_tb.sv
// Direct targets across a 4 MiB boundary
// ============================================================================

`timescale 1ns / 1ps

module far_target_tb;

  localparam real         HCLK_PERIOD_NS  = 2.000;
  localparam real         AHB_HOLD_NS     = 0.1;
  localparam int          RESET_CYCLES    = 12;
  localparam int          SWEEP_LIMIT     = 400;
  localparam int          AHB_LIMIT       = 64;
  localparam int          LOOP_BLOCKS     = 10;
  localparam int          PLACE_TRIES     = 1000;
  localparam longint      MEASURED_PASSES = 50;
  localparam longint      RUN_LIMIT       = 20000;
  localparam int          OWED_LIMIT      = 15;
  localparam logic [31:0] CTRL_DEFAULT    = 32'h7;
  localparam logic [31:0] CTRL_NO_NLP     = 32'h5;

  // Word distances: a jal reaches -2^18 to 2^18 - 1 words, a branch -1024
  // to 1023, a page holds 1024 and the near region on each side of the
  // boundary 2048 (8 KiB, every cache set once).
  localparam longint      JUMP_REACH      = 64'd262144;
  localparam longint      BRANCH_REACH    = 64'd1024;
  localparam longint      PAGE_WORDS      = 64'd1024;
  localparam longint      NEAR_WORDS      = 64'd2048;
  localparam int          FAR_SHORTFALL   = 32;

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

  assign ahb_hready = ahb_hreadyout;

  ifu dut (.*);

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
  string           part         = "trained";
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

  logic [31:0] special_words [word_address_t];
  pc_t         boundary;
  pc_t         block_pc     [LOOP_BLOCKS];
  int          entry_slot   [LOOP_BLOCKS];
  int          exit_slot    [LOOP_BLOCKS];
  logic [1:0]  exit_kind    [LOOP_BLOCKS];
  string       exit_case    [LOOP_BLOCKS];
  bit          crosses      [LOOP_BLOCKS];
  bit          loop_line    [line_t];

  function automatic string pc_text(pc_t pc);
    return $sformatf("%010h", {pc, 2'b00});
  endfunction

  // A Gray code of the page keeps frames distinct.
  function automatic ppn_t frame_of(vpn_t vpn);
    return {1'b1, vpn ^ (vpn >> 1)};
  endfunction

  function automatic word_address_t physical_word(pc_t pc);
    return {frame_of(pc[36:10]), pc[9:0]};
  endfunction

  function automatic line_t physical_line(pc_t pc);
    return {frame_of(pc[36:10]), pc[9:4]};
  endfunction

  function automatic logic [31:0] jump_word(longint offset_bytes);
    logic [20:0] offset;
    offset = 21'(offset_bytes);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'd0, 7'b1101111};
  endfunction

  // beq x0, x0, which the program always takes
  function automatic logic [31:0] branch_word(longint offset_bytes);
    logic [12:0] offset;
    offset = 13'(offset_bytes);
    return {offset[12], offset[10:5], 5'd0, 5'd0, 3'b000, offset[4:1], offset[11], 7'b1100011};
  endfunction

  // Every other word is an addi whose fields come from its physical address,
  // so a word of another frame or another place fails the data check.
  function automatic logic [31:0] word_at(word_address_t address);
    logic [63:0] mixed;
    if (special_words.exists(address))
      return special_words[address];
    mixed = {26'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    return {mixed[63:52], mixed[51:47], 3'b000, mixed[46:42], 7'b0010011};
  endfunction

  function automatic logic [255:0] beat_data(line_t line, int beat);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = word_at({line, beat[0], slot[2:0]});
    return data;
  endfunction

  function automatic pc_t entry_pc(int block);
    return block_pc[block] + 37'(entry_slot[block]);
  endfunction

  function automatic pc_t exit_pc(int block);
    return block_pc[block] + 37'(exit_slot[block]);
  endfunction

  function automatic pc_t target_of(int block);
    return entry_pc((block + 1) % LOOP_BLOCKS);
  endfunction

  // Words from the boundary to a place, signed
  function automatic longint from_boundary(pc_t pc);
    return longint'({27'd0, pc}) - longint'({27'd0, boundary});
  endfunction

  function automatic pc_t at_offset(longint words);
    return pc_t'(longint'({27'd0, boundary}) + words);
  endfunction

  // A block drawn in [low, high) words of the boundary, with its slots
  function automatic void place_block(int block, longint low, longint high);
    longint blocks_in_range;
    blocks_in_range = (high - low) / 8;
    block_pc[block]   = at_offset(low + 8 * longint'(draw(int'(blocks_in_range))));
    entry_slot[block] = draw(7);
    exit_slot[block]  = entry_slot[block] + 1 + draw(7 - entry_slot[block]);
  endfunction

  // A block whose entry lies a given distance from the previous exit. It
  // fails where the entry slot leaves no later exit slot.
  function automatic bit place_entry(int block, pc_t entry);
    if (entry[2:0] == 3'd7)
      return 1'b0;
    block_pc[block]   = {entry[36:3], 3'd0};
    entry_slot[block] = int'(entry[2:0]);
    exit_slot[block]  = entry_slot[block] + 1 + draw(7 - entry_slot[block]);
    return 1'b1;
  endfunction

  // Draws one placement of the ten blocks and reports whether it holds:
  // every reach, every crossing as its case says, and a cache set for each
  // block alone.
  function automatic bit try_loop();
    bit     set_used [int];
    longint distance;
    pc_t    source;
    pc_t    target;

    place_block(0, 0, NEAR_WORDS);
    if (!place_entry(1, exit_pc(0) - pc_t'(JUMP_REACH) + pc_t'(draw(FAR_SHORTFALL))))
      return 1'b0;
    place_block(2, -PAGE_WORDS, 0);
    place_block(3, 0, PAGE_WORDS);
    place_block(4, -PAGE_WORDS, 0);
    place_block(5, -NEAR_WORDS, from_boundary(block_pc[4]));
    if (!place_entry(6, exit_pc(5) + pc_t'(JUMP_REACH - 1) - pc_t'(draw(FAR_SHORTFALL))))
      return 1'b0;
    place_block(7, 0, NEAR_WORDS);
    if (from_boundary(block_pc[7]) + 8 >= NEAR_WORDS)
      return 1'b0;
    place_block(8, from_boundary(block_pc[7]) + 8, NEAR_WORDS);
    place_block(9, -NEAR_WORDS, 0);

    for (int block = 0; block < LOOP_BLOCKS; block++) begin
      if (set_used.exists(int'(block_pc[block][10:4])))
        return 1'b0;
      set_used[int'(block_pc[block][10:4])] = 1'b1;
      source   = exit_pc(block);
      target   = target_of(block);
      distance = from_boundary(target) - from_boundary(source);
      if (exit_kind[block] == 2'd0) begin
        if (distance < -BRANCH_REACH || distance >= BRANCH_REACH)
          return 1'b0;
      end else begin
        if (distance < -JUMP_REACH || distance >= JUMP_REACH)
          return 1'b0;
      end
      if ((source[36:20] != target[36:20]) != crosses[block])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ten blocks around the boundary B, each leaving by one transfer at its
  // exit slot to the next block's entry slot:
  //   0 above B       jal back across B, near the full reach, to 1
  //   1 1 MiB below   jal forward below B to 2
  //   2 page below    beq forward across B to 3
  //   3 page above    beq back across B to 4
  //   4 page below    jal back below B to 5
  //   5 below B       jal forward across B, near the full reach, to 6
  //   6 1 MiB above   jal back above B to 7
  //   7 above B       jal forward above B to 8
  //   8 above B       jal back across B, short, to 9
  //   9 below B       jal forward across B, short, to 0
  function automatic void build_loop();
    bit          placed;
    logic [16:0] upper;
    longint      offset_bytes;

    exit_kind = '{2'd1, 2'd1, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1};
    crosses   = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
    exit_case = '{"jal back across the boundary, near the full reach",
                  "jal forward below the boundary",
                  "beq forward across the boundary",
                  "beq back across the boundary",
                  "jal back below the boundary",
                  "jal forward across the boundary, near the full reach",
                  "jal back above the boundary",
                  "jal forward above the boundary",
                  "jal back across the boundary, short",
                  "jal forward across the boundary, short"};

    upper    = 17'(1 + draw((1 << 17) - 2));
    boundary = {upper, 20'd0};
    placed   = 1'b0;
    for (int attempt = 0; attempt < PLACE_TRIES && !placed; attempt++)
      placed = try_loop();
    if (!placed)
      fail($sformatf("no placement of the loop found in %0d draws", PLACE_TRIES));

    for (int block = 0; block < LOOP_BLOCKS; block++) begin
      offset_bytes = (from_boundary(target_of(block)) - from_boundary(exit_pc(block))) * 4;
      special_words[physical_word(exit_pc(block))] =
        exit_kind[block] == 2'd0 ? branch_word(offset_bytes) : jump_word(offset_bytes);
      loop_line[physical_line(block_pc[block])] = 1'b1;
    end

    $display("boundary %s, part %s, seed %0d", pc_text(boundary), part, seed);
    for (int block = 0; block < LOOP_BLOCKS; block++)
      $display("  block %0d at %s, set %3d, slots %0d to %0d, %8d bytes to %s, %s",
               block, pc_text(block_pc[block]), block_pc[block][10:4], entry_slot[block],
               exit_slot[block],
               (from_boundary(target_of(block)) - from_boundary(exit_pc(block))) * 4,
               pc_text(target_of(block)), exit_case[block]);
  endfunction

  // ==========================================================================
  // Decode stream and branch unit
  // ==========================================================================

  typedef struct {
    longint unsigned due;
    int              block;
  } update_t;

  int              expected_block   = 0;
  bit              stream_started   = 1'b0;
  bit              wrong_path       = 1'b0;
  bit              measuring        = 1'b0;
  longint unsigned blocks_taken     = 0;
  longint unsigned wrong_blocks     = 0;
  longint unsigned passes           = 0;
  longint unsigned training_misses  = 0;
  longint unsigned misses_in_pass   = 0;
  longint unsigned last_block_cycle = 0;
  int              last_id          = -1;
  int              learnt_depth     = 0;
  update_t         updates [$];
  bit              held_ids [int];
  int              held_order [$];
  longint unsigned updates_taken    = 0;

  bit              redirect_planned = 1'b0;
  longint unsigned redirect_due     = 0;
  pc_t             redirect_target  = '0;
  logic [4:0]      redirect_id      = '0;
  logic [2:0]      redirect_slot    = '0;
  longint unsigned redirects        = 0;

  // FTQ identifiers count up and wrap at the depth, which is learnt at the
  // first wrap, and never name an entry that still waits for its update.
  function automatic void check_ftq_id(pc_t pc);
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
  endfunction

  function automatic void take_block();
    int          block;
    pc_t         pc;
    pc_t         target;
    pc_t         following;
    logic [7:0]  slots;
    logic [31:0] word;
    int          last_slot;
    bit          not_taken;

    if ($isunknown({dec_pc, dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot,
                    dec_pred_target, dec_page_fault, dec_access_fault}))
      fail("unknown bits on the decode port");
    if (!stream_started)
      fail("block delivered before the first redirect");

    // Blocks behind a branch that was predicted not taken are released by
    // the redirect, so only their identifiers are checked.
    if (wrong_path) begin
      check_ftq_id({dec_pc, 3'd0});
      held_ids[int'(dec_ftq_id)] = 1'b1;
      held_order.push_back(int'(dec_ftq_id));
      wrong_blocks++;
      return;
    end

    block     = expected_block;
    pc        = entry_pc(block);
    target    = target_of(block);
    following = {pc[36:3] + 34'd1, 3'd0};
    if (dec_pc != pc[36:3])
      fail($sformatf("block %s delivered where the loop goes to block %0d at %s",
                     pc_text({dec_pc, 3'd0}), block, pc_text(pc)));
    if (dec_page_fault || dec_access_fault)
      fail($sformatf("block %s with page fault %b and access fault %b, though every page is mapped and every beat good",
                     pc_text(pc), dec_page_fault, dec_access_fault));

    // Exit as the program has it, or a branch still training
    not_taken = 1'b0;
    if (dec_pred_taken) begin
      if (int'(dec_pred_slot) != exit_slot[block] || dec_pred_target != target)
        fail($sformatf("block %s exits taken at slot %0d to %s, the program at slot %0d to %s (block %0d of the loop, %s)",
                       pc_text(pc), dec_pred_slot, pc_text(dec_pred_target), exit_slot[block],
                       pc_text(target), block, exit_case[block]));
      last_slot = exit_slot[block];
    end else begin
      if (exit_kind[block] != 2'd0)
        fail($sformatf("block %s exits not taken at slot %0d to %s, the program's jal at slot %0d to %s (block %0d of the loop, %s)",
                       pc_text(pc), dec_pred_slot, pc_text(dec_pred_target), exit_slot[block],
                       pc_text(target), block, exit_case[block]));
      if (dec_pred_slot != 3'd7 || dec_pred_target != following)
        fail($sformatf("block %s not taken with exit slot %0d to %s, slot 7 to %s expected",
                       pc_text(pc), dec_pred_slot, pc_text(dec_pred_target),
                       pc_text(following)));
      if (measuring)
        fail($sformatf("block %s predicted its branch at slot %0d not taken, a training miss in the measured phase (block %0d of the loop, %s)",
                       pc_text(pc), exit_slot[block], block, exit_case[block]));
      not_taken = 1'b1;
      last_slot = 7;
    end

    slots = '0;
    for (int slot = entry_slot[block]; slot <= last_slot; slot++)
      slots[slot] = 1'b1;
    if (dec_slot_valid != slots)
      fail($sformatf("block %s with slot valid %08b, %08b expected", pc_text(pc), dec_slot_valid,
                     slots));
    for (int slot = entry_slot[block]; slot <= last_slot; slot++) begin
      word = word_at(physical_word({dec_pc, 3'(slot)}));
      if (dec_instr[32*slot +: 32] !== word)
        fail($sformatf("instruction %08h at %s, where its own frame %07h holds %08h",
                       dec_instr[32*slot +: 32], pc_text({dec_pc, 3'(slot)}),
                       frame_of(pc[36:10]), word));
    end

    check_ftq_id(pc);
    held_ids[int'(dec_ftq_id)] = 1'b1;
    held_order.push_back(int'(dec_ftq_id));

    updates.push_back('{due: cycle + 3 + longint'(draw(4)), block: block});
    if (updates.size() > 1 && updates[$].due < updates[$-1].due)
      updates[$].due = updates[$-1].due;

    // The branch unit resolves the branch taken 1 to 6 cycles later and
    // sends fetch to its target, naming the branch's entry and slot.
    if (not_taken) begin
      redirect_due     = cycle + 1 + longint'(draw(6));
      redirect_target  = target;
      redirect_id      = dec_ftq_id;
      redirect_slot    = 3'(exit_slot[block]);
      redirect_planned = 1'b1;
      wrong_path       = 1'b1;
      training_misses++;
      misses_in_pass++;
    end

    last_block_cycle = cycle;
    blocks_taken++;
    expected_block = (block + 1) % LOOP_BLOCKS;
    if (expected_block == 0)
      end_pass();
  endfunction

  function automatic void drive_redirect();
    bru_redirect_valid <= redirect_planned && cycle + 1 >= redirect_due;
    if (redirect_planned) begin
      bru_redirect_pc     <= redirect_target;
      bru_redirect_ftq_id <= redirect_id;
      bru_redirect_slot   <= redirect_slot;
      bru_redirect_taken  <= 1'b1;
    end
  endfunction

  // The first redirect names entry 0, which is not yet allocated. Every
  // later one releases the entries younger than the one it names.
  function automatic void take_redirect();
    if (wrong_path) begin
      if (!held_ids.exists(int'(redirect_id)))
        fail($sformatf("redirect names FTQ entry %0d, which holds no block", redirect_id));
      while (held_order[$] != int'(redirect_id))
        held_ids.delete(held_order.pop_back());
      last_id = int'(redirect_id);
      redirects++;
      if (measuring)
        fail($sformatf("redirect to %s in the measured phase", pc_text(redirect_target)));
    end
    redirect_planned = 1'b0;
    wrong_path       = 1'b0;
    stream_started   = 1'b1;
  endfunction

  function automatic void take_update();
    void'(updates.pop_front());
    held_ids.delete(held_order.pop_front());
    updates_taken++;
  endfunction

  // One update a kept block, 3 to 6 cycles after decode took it, in order.
  // None is offered while a redirect waits, so that no update comes before
  // or with the redirect that names its entry.
  function automatic void drive_update();
    int block;
    if (!redirect_planned && updates.size() > 0 && updates[0].due <= cycle + 1) begin
      block                  = updates[0].block;
      bru_update_valid      <= 1'b1;
      bru_update_cond_mask  <= exit_kind[block] == 2'd0 ? 8'(1 << exit_slot[block]) : 8'd0;
      bru_update_taken_mask <= exit_kind[block] == 2'd0 ? 8'(1 << exit_slot[block]) : 8'd0;
      bru_update_exit_valid <= 1'b1;
      bru_update_exit_slot  <= 3'(exit_slot[block]);
      bru_update_exit_kind  <= exit_kind[block];
      bru_update_target     <= target_of(block);
    end else begin
      bru_update_valid      <= 1'b0;
    end
  endfunction

  // ==========================================================================
  // Passes
  // ==========================================================================

  // Warm-up ends with the first pass that has no training miss and no
  // refill. The measured passes follow it.
  longint unsigned refills_in_pass = 0;
  longint unsigned measured_passes = 0;
  longint unsigned measure_start   = 0;
  longint unsigned measure_cycles  = 0;

  function automatic void end_pass();
    passes++;
    if (measuring) begin
      measured_passes++;
      if (measured_passes == MEASURED_PASSES)
        measure_cycles = cycle - measure_start;
    end else if (misses_in_pass == 0 && refills_in_pass == 0) begin
      measuring     = 1'b1;
      measure_start = cycle;
      stage         = "measured phase";
    end
    misses_in_pass  = 0;
    refills_in_pass = 0;
  endfunction

  // ==========================================================================
  // I-TLB
  // ==========================================================================

  // Always ready, and every request answered one cycle after it is taken
  // with the frame of its page
  typedef struct {
    longint unsigned due;
    vpn_t            vpn;
  } response_t;

  response_t       responses [$];
  longint unsigned requests  = 0;
  longint unsigned answers   = 0;

  function automatic void take_itlb_request();
    responses.push_back('{due: cycle + 1, vpn: itlb_req_vpn});
    requests++;
    if (responses.size() > OWED_LIMIT)
      fail($sformatf("%0d I-TLB requests taken and not yet answered, %0d at most", responses.size(),
                     OWED_LIMIT));
  endfunction

  function automatic void drive_itlb();
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
      itlb_resp_valid <= 1'b1;
      itlb_resp_fault <= 1'b0;
      itlb_resp_ppn   <= frame_of(responses[0].vpn);
      void'(responses.pop_front());
      answers++;
    end else begin
      itlb_resp_valid <= 1'b0;
      itlb_resp_fault <= 1'(draw(2));
      itlb_resp_ppn   <= ppn_t'(draw(1 << 28));
    end
    itlb_req_ready <= 1'b1;
  endfunction

  // ==========================================================================
  // Memory side of the refill port
  // ==========================================================================

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
  longint unsigned refills            = 0;
  longint unsigned refills_off_loop   = 0;
  longint unsigned refilled_at [line_t];

  // Lines off the loop come from wrong-path fetches and are served as any
  // other. A loop line has no reason to be refilled in the measured phase.
  function automatic void take_refill_request();
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    if (!loop_line.exists(rfl_req_paddr))
      refills_off_loop++;
    else if (measuring)
      fail($sformatf("refill request for loop line %09h in the measured phase, %s",
                     rfl_req_paddr,
                     refilled_at.exists(rfl_req_paddr)
                       ? $sformatf("first refilled at cycle %0d, though nothing evicts it",
                                   refilled_at[rfl_req_paddr])
                       : "never refilled before"));
    if (!refilled_at.exists(rfl_req_paddr))
      refilled_at[rfl_req_paddr] = cycle;
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    refills++;
    refills_in_pass++;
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
    end else if (refill_outstanding && beats_taken < 2 && cycle + 1 >= beat_due) begin
      rfl_beat_valid <= 1'b1;
      rfl_beat_data  <= beat_data(refill_line, beats_taken);
      rfl_beat_error <= 1'b0;
    end else begin
      rfl_beat_valid <= 1'b0;
      rfl_beat_error <= 1'b0;
    end
    rfl_req_ready <= 1'b1;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (running) begin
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
      if (dec_valid && dec_ready) begin
        if (part == "resteer" && measuring && !wrong_path && last_block_cycle + 1 == cycle)
          fail($sformatf("block %s reached decode in the cycle after the block before it, though the next-line predictor is off",
                         pc_text({dec_pc, 3'd0})));
        take_block();
      end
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

  localparam logic [1:0] TRANS_IDLE    = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ  = 2'b10;
  localparam logic [5:0] REGISTER_CTRL = 6'h00;

  // Returns at the edge that ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [5:0] offset,
                              input logic [31:0] write_data, output logic [31:0] read_data);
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
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waited     = 0;
    forever begin
      @(posedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown hreadyout or hresp");
      if (ahb_hreadyout)
        break;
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

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [31:0] ctrl_expected;
    int          sweep;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    if (part != "trained" && part != "resteer")
      fail($sformatf("no part %s; the parts are trained and resteer", part));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    build_loop();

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

    // With nlp_en at 0 every taken exit resteers at F3.
    ctrl_expected = CTRL_DEFAULT;
    if (part == "resteer") begin
      ahb_transfer(1'b1, REGISTER_CTRL, CTRL_NO_NLP, data);
      ctrl_expected = CTRL_NO_NLP;
    end
    ahb_transfer(1'b0, REGISTER_CTRL, '0, data);
    if (data != ctrl_expected)
      fail($sformatf("CTRL reads %08h, %08h expected", data, ctrl_expected));

    stage = "initialisation sweep";
    sweep = 0;
    while (bru_redirect_ready !== 1'b1) begin
      @(negedge clk);
      sweep++;
      if (sweep > SWEEP_LIMIT)
        fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset", sweep));
    end

    stage            = "warm-up";
    redirect_target  = entry_pc(0);
    redirect_id      = 5'd0;
    redirect_slot    = 3'd0;
    redirect_planned = 1'b1;
    while (measured_passes < MEASURED_PASSES) begin
      @(negedge clk);
      if (cycle > RUN_LIMIT)
        fail($sformatf("%0d measured passes not reached by cycle %0d: %0d passes, %0d of them measured, %0d training misses, %0d refills",
                       MEASURED_PASSES, RUN_LIMIT, passes, measured_passes, training_misses,
                       refills));
    end

    $display("part %s: %0d blocks, %0d passes, %0d training misses, %0d redirects, %0d wrong-path blocks, %0d updates, %0d refills (%0d off the loop), %0d I-TLB requests, FTQ depth %0d learnt",
             part, blocks_taken, passes, training_misses, redirects, wrong_blocks, updates_taken,
             refills, refills_off_loop, requests, learnt_depth);
    $display("part %s: %0d measured passes in %0d cycles, %0.1f cycles a pass", part,
             measured_passes, measure_cycles, real'(measure_cycles) / real'(measured_passes));
    $display("BENCH PASS");
    $finish;
  end

endmodule
