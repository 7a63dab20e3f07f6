// ============================================================================
// itlb_rhythm_tb.sv
// Fetch progress under I-TLB refusals and walks
// ============================================================================

`timescale 1ns / 1ps

module itlb_rhythm_tb;

  localparam real         HCLK_PERIOD_NS  = 2.000;
  localparam int          RESET_CYCLES    = 12;
  localparam int          SWEEP_LIMIT     = 400;
  localparam int          LOOP_BLOCKS     = 16;
  localparam logic [38:0] LOOP_BASE       = 39'h0_2468_1000;
  localparam int          WARM_LIMIT      = 3000;
  localparam int          FULL_RUN_NEEDED = 200;
  localparam int          WINDOW_CYCLES   = 2000;
  localparam int          SLICE_CYCLES    = 200;
  localparam int          OWED_LIMIT      = 15;
  localparam int          RECOVERY_LIMIT  = 1000;

  // A block that the I-TLB refuses or answers late costs a way restart of
  // about 14 cycles at worst, so a design that keeps up any progress gives
  // far more than this in each slice of a window.
  localparam int          SLICE_MINIMUM   = 2;

  typedef logic [36:0] pc_t;
  typedef logic [33:0] block_t;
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
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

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
  string           part         = "rhythm";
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

  // A window that falls short is reported and the run goes on to the next
  // window, so that one run shows every phase.
  function automatic void shortfall(string message);
    $display("BENCH FAIL: %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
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
  pc_t         loop_pc       [LOOP_BLOCKS];
  vpn_t        loop_pages    [2];

  function automatic string pc_text(pc_t pc);
    return $sformatf("%010h", {pc, 2'b00});
  endfunction

  // A Gray code of the page keeps frames distinct. Of the two loop pages,
  // the first has PA[12] equal to VA[12] and the second unlike it.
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

  // Every other word is an addi whose fields come from its physical address,
  // so a word of another frame or another place fails the data check.
  function automatic logic [31:0] word_at(word_address_t address);
    logic [63:0] mixed;
    if (special_words.exists(address))
      return special_words[address];
    mixed = {26'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    return {mixed[63:52], mixed[51:47], 3'b000, mixed[46:42], 7'b0010011};
  endfunction

  function automatic void place_jump(pc_t from, pc_t to);
    special_words[physical_word(from)] = jump_word((longint'(to) - longint'(from)) * 4);
  endfunction

  function automatic logic [255:0] beat_data(line_t line, int beat);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = word_at({line, beat[0], slot[2:0]});
    return data;
  endfunction

  // Sixteen blocks, eight on each page in an order drawn from the seed, each
  // in a line and cache set of its own. Every block leaves by a jal in slot 7
  // to slot 0 of the next, whose set always differs.
  function automatic void build_loop();
    int   on_page [2];
    int   line_used [int];
    int   line_index;
    int   page;
    logic half;

    loop_pages[0] = LOOP_BASE[38:12];
    loop_pages[1] = LOOP_BASE[38:12] + 27'd1;
    on_page = '{0, 0};
    for (int block = 0; block < LOOP_BLOCKS; block++) begin
      page = draw(2);
      if (on_page[page] == LOOP_BLOCKS / 2)
        page = 1 - page;
      on_page[page]++;
      do
        line_index = draw(64);
      while (line_used.exists(page * 64 + line_index));
      line_used[page * 64 + line_index] = 1;
      half = 1'(draw(2));
      loop_pc[block] = {loop_pages[page], 10'(line_index * 16 + int'(half) * 8)};
    end
    for (int block = 0; block < LOOP_BLOCKS; block++)
      place_jump(loop_pc[block] + 37'd7, loop_pc[(block + 1) % LOOP_BLOCKS]);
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
  longint unsigned blocks_taken     = 0;
  longint unsigned last_block_cycle = 0;
  longint unsigned full_run         = 0;
  int              last_id          = -1;
  int              learnt_depth     = 0;
  update_t         updates [$];
  bit              held_ids [int];
  int              held_order [$];
  longint unsigned updates_taken    = 0;

  function automatic void take_block();
    pc_t         pc;
    pc_t         next;
    logic [31:0] word;
    if ($isunknown({dec_pc, dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot,
                    dec_pred_target, dec_page_fault, dec_access_fault}))
      fail("unknown bits on the decode port");
    if (!stream_started)
      fail("block delivered before the first redirect");
    pc   = loop_pc[expected_block];
    next = loop_pc[(expected_block + 1) % LOOP_BLOCKS];
    if (dec_pc != pc[36:3])
      fail($sformatf("block %s delivered where the loop goes to block %0d at %s",
                     pc_text({dec_pc, 3'd0}), expected_block, pc_text(pc)));
    if (dec_page_fault || dec_access_fault)
      fail($sformatf("block %s with page fault %b and access fault %b, though every page is mapped and every beat good",
                     pc_text(pc), dec_page_fault, dec_access_fault));
    if (dec_slot_valid != 8'hFF)
      fail($sformatf("block %s with slot valid %08b, 11111111 expected", pc_text(pc),
                     dec_slot_valid));
    for (int slot = 0; slot < 8; slot++) begin
      word = word_at(physical_word({dec_pc, slot[2:0]}));
      if (dec_instr[32*slot +: 32] !== word)
        fail($sformatf("instruction %08h at %s, where its own frame %07h holds %08h",
                       dec_instr[32*slot +: 32], pc_text({dec_pc, slot[2:0]}),
                       frame_of(pc[36:10]), word));
    end
    if (!dec_pred_taken || dec_pred_slot != 3'd7 || dec_pred_target != next)
      fail($sformatf("block %s exits taken %0b at slot %0d to %s, the program at slot 7 to %s",
                     pc_text(pc), dec_pred_taken, dec_pred_slot, pc_text(dec_pred_target),
                     pc_text(next)));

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

    updates.push_back('{due: cycle + 3 + longint'(draw(4)), block: expected_block});
    if (updates.size() > 1 && updates[$].due < updates[$-1].due)
      updates[$].due = updates[$-1].due;
    full_run         = last_block_cycle + 1 == cycle ? full_run + 1 : 1;
    last_block_cycle = cycle;
    blocks_taken++;
    expected_block = (expected_block + 1) % LOOP_BLOCKS;
  endfunction

  // The first redirect starts the loop. It names entry 0, which is not yet
  // allocated.
  bit redirect_planned = 1'b0;

  function automatic void drive_redirect();
    bru_redirect_valid <= redirect_planned;
    if (redirect_planned) begin
      bru_redirect_pc     <= loop_pc[0];
      bru_redirect_ftq_id <= 5'd0;
      bru_redirect_slot   <= 3'd0;
      bru_redirect_taken  <= 1'b1;
    end
  endfunction

  // Each block's update, a direct jump at slot 7, follows its decode by 3 to
  // 6 cycles, in order.
  function automatic void take_update();
    void'(updates.pop_front());
    held_ids.delete(held_order.pop_front());
    updates_taken++;
  endfunction

  function automatic void drive_update();
    int block;
    if (updates.size() > 0 && updates[0].due <= cycle + 1) begin
      block                  = updates[0].block;
      bru_update_valid      <= 1'b1;
      bru_update_cond_mask  <= 8'd0;
      bru_update_taken_mask <= 8'd0;
      bru_update_exit_valid <= 1'b1;
      bru_update_exit_slot  <= 3'd7;
      bru_update_exit_kind  <= 2'd1;
      bru_update_target     <= loop_pc[(block + 1) % LOOP_BLOCKS];
    end else begin
      bru_update_valid      <= 1'b0;
    end
  endfunction

  // ==========================================================================
  // I-TLB
  // ==========================================================================

  // Ready patterns: always, not ready in cycles 7n + phase, or ready only in
  // cycles 3n + phase. Every request is answered latency cycles after it is
  // taken, in order.
  typedef enum int {
    READY_ALWAYS,
    REFUSE_ONE_IN_SEVEN,
    TAKE_ONE_IN_THREE
  } pattern_t;

  typedef struct {
    longint unsigned due;
    vpn_t            vpn;
  } response_t;

  pattern_t        pattern       = READY_ALWAYS;
  int              phase         = 0;
  int              latency       = 1;
  response_t       responses [$];
  longint unsigned last_due      = 0;
  longint unsigned requests      = 0;
  longint unsigned refusals      = 0;
  longint unsigned answers       = 0;
  int              most_owed     = 0;

  function automatic bit ready_at(longint unsigned at);
    case (pattern)
      REFUSE_ONE_IN_SEVEN: return at % 7 != longint'(phase);
      TAKE_ONE_IN_THREE:   return at % 3 == longint'(phase);
      default:             return 1'b1;
    endcase
  endfunction

  function automatic void take_itlb_request();
    longint unsigned due;
    if (itlb_req_vpn != loop_pages[0] && itlb_req_vpn != loop_pages[1])
      fail($sformatf("I-TLB request for page %010h, which holds no block of the loop",
                     {itlb_req_vpn, 12'd0}));
    due = cycle + longint'(latency);
    if (responses.size() > 0 && due <= last_due)
      due = last_due + 1;
    last_due = due;
    responses.push_back('{due: due, vpn: itlb_req_vpn});
    requests++;
    if (responses.size() > OWED_LIMIT)
      fail($sformatf("%0d I-TLB requests taken and not yet answered, %0d at most", responses.size(),
                     OWED_LIMIT));
    if (responses.size() > most_owed)
      most_owed = responses.size();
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
    itlb_req_ready <= ready_at(cycle + 1);
  endfunction

  // ==========================================================================
  // Memory side of the refill port
  // ==========================================================================

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
  int              refills            = 0;
  bit              lines_refilled [line_t];

  function automatic void take_refill_request();
    bit known;
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    known = 1'b0;
    foreach (loop_pc[block])
      known |= rfl_req_paddr == physical_line(loop_pc[block]);
    if (!known)
      fail($sformatf("refill request for line %09h, which holds no block of the loop",
                     rfl_req_paddr));
    if (lines_refilled.exists(rfl_req_paddr))
      fail($sformatf("second refill request for line %09h, which nothing evicts", rfl_req_paddr));
    lines_refilled[rfl_req_paddr] = 1'b1;
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    refills++;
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
      if (dec_valid && dec_ready)
        take_block();
      if (bru_redirect_valid && bru_redirect_ready) begin
        redirect_planned = 1'b0;
        stream_started   = 1'b1;
      end
      if (bru_update_valid && bru_update_ready)
        take_update();
      if (rfl_beat_valid && rfl_beat_ready)
        take_beat();
      if (rfl_req_valid && rfl_req_ready)
        take_refill_request();
      if (itlb_req_valid && itlb_req_ready)
        take_itlb_request();
      if (itlb_req_valid && !itlb_req_ready)
        refusals++;

      // Outputs for the next edge
      drive_redirect();
      drive_update();
      drive_itlb();
      drive_refill();
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  int windows_short = 0;

  // Runs one window of WINDOW_CYCLES with the I-TLB set as given. Every slice
  // of SLICE_CYCLES must deliver SLICE_MINIMUM blocks.
  task automatic run_window(pattern_t new_pattern, int new_phase, int new_latency, string name);
    longint unsigned start;
    longint unsigned blocks_before;
    longint unsigned slice_before;
    longint unsigned requests_before;
    longint unsigned refusals_before;
    longint unsigned longest_gap;
    longint unsigned gap_start;
    int              fewest;
    int              fewest_slice;

    stage     = name;
    @(negedge clk);
    pattern   = new_pattern;
    phase     = new_phase;
    latency   = new_latency;
    most_owed = 0;
    start           = cycle;
    blocks_before   = blocks_taken;
    requests_before = requests;
    refusals_before = refusals;
    longest_gap     = 0;
    gap_start       = cycle;
    fewest          = WINDOW_CYCLES;
    fewest_slice    = 0;
    for (int slice = 0; slice < WINDOW_CYCLES / SLICE_CYCLES; slice++) begin
      slice_before = blocks_taken;
      repeat (SLICE_CYCLES) begin
        @(negedge clk);
        if (last_block_cycle > gap_start) begin
          if (last_block_cycle - gap_start > longest_gap)
            longest_gap = last_block_cycle - gap_start;
          gap_start = last_block_cycle;
        end
      end
      if (int'(blocks_taken - slice_before) < fewest) begin
        fewest       = int'(blocks_taken - slice_before);
        fewest_slice = slice;
      end
    end
    if (cycle - gap_start > longest_gap)
      longest_gap = cycle - gap_start;

    $display("%s: blocks %0d in %0d cycles, fewest %0d in a slice of %0d, longest gap %0d cycles, %0d I-TLB requests taken, %0d refused, %0d outstanding at most",
             name, blocks_taken - blocks_before, WINDOW_CYCLES, fewest, SLICE_CYCLES, longest_gap,
             requests - requests_before, refusals - refusals_before, most_owed);
    if (blocks_taken == blocks_before) begin
      windows_short++;
      shortfall($sformatf("no block reached decode in %0d cycles of %s", WINDOW_CYCLES, name));
    end else if (fewest < SLICE_MINIMUM) begin
      windows_short++;
      shortfall($sformatf("%s reached decode in cycles %0d to %0d of %s, %0d needed",
                          fewest == 0 ? "no block" : $sformatf("only %0d blocks", fewest),
                          fewest_slice * SLICE_CYCLES, (fewest_slice + 1) * SLICE_CYCLES, name,
                          SLICE_MINIMUM));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int sweep;
    int windows;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    if (part != "rhythm" && part != "third" && part != "walk")
      fail($sformatf("no part %s; the parts are rhythm, third and walk", part));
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

    stage = "initialisation sweep";
    sweep = 0;
    while (bru_redirect_ready !== 1'b1) begin
      @(negedge clk);
      sweep++;
      if (sweep > SWEEP_LIMIT)
        fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset", sweep));
    end

    // Set-up: every line refilled and the NLP trained, seen as a full block
    // from decode in every cycle of a long run
    stage            = "set-up with the I-TLB always ready";
    redirect_planned = 1'b1;
    while (full_run < FULL_RUN_NEEDED) begin
      @(negedge clk);
      if (cycle > WARM_LIMIT)
        fail($sformatf("set-up not reached: %0d lines refilled of %0d, longest run of blocks in a row %0d, by cycle %0d",
                       refills, LOOP_BLOCKS, full_run, WARM_LIMIT));
    end
    if (refills != LOOP_BLOCKS || refill_outstanding)
      fail($sformatf("set-up not reached: %0d lines refilled of %0d", refills, LOOP_BLOCKS));
    $display("set-up: %0d lines refilled, a block in each of %0d cycles by cycle %0d",
             refills, full_run, cycle);

    windows = 0;
    if (part == "rhythm") begin
      for (int refused = 0; refused < 7; refused++) begin
        run_window(REFUSE_ONE_IN_SEVEN, refused, 1,
                   $sformatf("part rhythm, I-TLB not ready in cycles 7n+%0d", refused));
        windows++;
      end
    end else if (part == "third") begin
      for (int taken = 0; taken < 3; taken++) begin
        run_window(TAKE_ONE_IN_THREE, taken, 1,
                   $sformatf("part third, I-TLB ready in cycles 3n+%0d only", taken));
        windows++;
      end
    end else begin
      for (int walk = 2; walk <= 6; walk++) begin
        run_window(READY_ALWAYS, 0, walk,
                   $sformatf("part walk, every I-TLB answer %0d cycles after its request", walk));
        windows++;
      end
    end

    // With the I-TLB always ready again, the loop must return to a block in
    // every cycle, so no answer was left paired with the wrong request.
    stage = "recovery with the I-TLB always ready";
    @(negedge clk);
    pattern  = READY_ALWAYS;
    latency  = 1;
    full_run = 0;
    repeat (RECOVERY_LIMIT) begin
      @(negedge clk);
      if (full_run >= FULL_RUN_NEEDED)
        break;
    end
    if (full_run < FULL_RUN_NEEDED)
      fail($sformatf("no run of %0d blocks in a row within %0d cycles after the last window",
                     FULL_RUN_NEEDED, RECOVERY_LIMIT));
    $display("%0d blocks, %0d updates, %0d I-TLB requests, %0d answered, %0d refused, %0d refills, FTQ depth %0d learnt, %0d of %0d windows short",
             blocks_taken, updates_taken, requests, answers, refusals, refills, learnt_depth,
             windows_short, windows);
    if (windows_short > 0) begin
      $error("%0d of %0d windows short", windows_short, windows);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
