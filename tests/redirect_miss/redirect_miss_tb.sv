// ============================================================================
// redirect_miss_tb.sv
// Restarts cancelled in the cycle of a way-find miss
// ============================================================================

`timescale 1ns / 1ps

module redirect_miss_tb;

  localparam real         HCLK_PERIOD_NS = 2.000;
  localparam int          RESET_CYCLES   = 12;
  localparam int          SWEEP_LIMIT    = 400;
  localparam int          QUIET_CYCLES   = 30;
  localparam int          QUIET_LIMIT    = 2000;
  localparam int          BLOCK_LIMIT    = 400;
  localparam int          RUN_LIMIT      = 40000;
  localparam int          RESTEER_ROUNDS = 12;
  localparam int          RESTEER_NEEDED = 2;
  localparam logic [38:0] CODE_BASE      = 39'h0_2468_0000;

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

  logic [31:0]     special_words [word_address_t];
  int              fresh_count = 0;
  int              fresh_start = 0;

  function automatic pc_t pc_of(logic [38:0] address);
    return address[38:2];
  endfunction

  function automatic string pc_text(pc_t pc);
    return $sformatf("%010h", {pc, 2'b00});
  endfunction

  // A Gray code of the page keeps frames distinct and gives half the pages
  // a PA[12] unlike their VA[12].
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

  function automatic bit is_jump(logic [31:0] word);
    return word[6:0] == 7'b1101111;
  endfunction

  function automatic pc_t jump_target(pc_t pc, logic [31:0] word);
    logic [20:0] offset;
    offset = {word[31], word[19:12], word[20], word[30:21], 1'b0};
    return pc + {{18{offset[20]}}, offset[20:2]};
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
    longint offset;
    offset = (longint'(to) - longint'(from)) * 4;
    if (offset >= 1048576 || offset < -1048576)
      fail($sformatf("jump from %s to %s out of reach", pc_text(from), pc_text(to)));
    special_words[physical_word(from)] = jump_word(offset);
  endfunction

  function automatic logic [255:0] beat_data(line_t line, int beat);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = word_at({line, beat[0], slot[2:0]});
    return data;
  endfunction

  // Park block, jumping to itself, where fetch waits between cases
  localparam logic [38:0] PARK_ADDRESS = CODE_BASE;

  function automatic pc_t park_pc();
    return pc_of(PARK_ADDRESS);
  endfunction

  // A fresh line lies in sets 16 to 127, three to a set, and both of its
  // blocks leave by a jump to the park block at slot 7.
  function automatic pc_t fresh_line();
    int   set;
    int   tag;
    pc_t  line;
    set  = 16 + (fresh_count * 37 + fresh_start) % 112;
    tag  = fresh_count / 112;
    if (tag > 2)
      fail("out of fresh lines");
    fresh_count++;
    line = pc_of(CODE_BASE + 39'(tag) * 39'h2000 + 39'(set) * 39'h40);
    place_jump(line + 37'd7, park_pc());
    place_jump(line + 37'd15, park_pc());
    return line;
  endfunction

  // ==========================================================================
  // Memory side state
  // ==========================================================================

  typedef struct {
    line_t           line;
    longint unsigned at;
    int              error_beat;
  } refill_t;

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              refill_error_beat  = -1;
  bit              refill_failed      = 1'b0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
  int              error_plan [line_t];
  bit              error_lines [line_t];
  refill_t         refill_log [$];

  // ==========================================================================
  // Decode stream
  // ==========================================================================

  typedef struct {
    block_t          block;
    bit              page_fault;
    bit              access_fault;
    longint unsigned at;
  } delivered_t;

  pc_t             expected_pc      = '0;
  bit              stream_started   = 1'b0;
  bit              stream_stopped   = 1'b0;
  bit              anchor_known     = 1'b0;
  logic [4:0]      anchor_id        = '0;
  logic [2:0]      anchor_slot      = '0;
  delivered_t      delivered [$];
  longint unsigned blocks_taken     = 0;
  longint unsigned faults_taken     = 0;

  function automatic void program_exit(pc_t pc, output int exit_slot, output bit taken,
                                       output pc_t next);
    logic [31:0] word;
    pc_t         slot_pc;
    for (int slot = int'(pc[2:0]); slot < 8; slot++) begin
      slot_pc = {pc[36:3], slot[2:0]};
      word    = word_at(physical_word(slot_pc));
      if (is_jump(word)) begin
        exit_slot = slot;
        taken     = 1'b1;
        next      = jump_target(slot_pc, word);
        return;
      end
    end
    exit_slot = 7;
    taken     = 1'b0;
    next      = {pc[36:3] + 34'd1, 3'd0};
  endfunction

  function automatic void take_block();
    int          exit_slot;
    bit          taken;
    pc_t         next;
    logic [7:0]  expected_valid;
    logic [31:0] word;
    line_t       line;
    if ($isunknown({dec_pc, dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot,
                    dec_pred_target, dec_page_fault, dec_access_fault}))
      fail("unknown bits on the decode port");
    if (!stream_started)
      fail("block delivered before the first redirect");
    if (stream_stopped)
      fail($sformatf("block %s delivered after a faulted block, with no redirect between",
                     pc_text({dec_pc, 3'd0})));
    if (dec_pc != expected_pc[36:3])
      fail($sformatf("block %s delivered where the stream goes to %s", pc_text({dec_pc, 3'd0}),
                     pc_text(expected_pc)));
    blocks_taken++;
    delivered.push_back('{block: dec_pc, page_fault: dec_page_fault,
                          access_fault: dec_access_fault, at: cycle});
    line = physical_line(expected_pc);
    if (dec_page_fault || dec_access_fault) begin
      if (dec_page_fault && dec_access_fault)
        fail($sformatf("block %s with both fault bits", pc_text(expected_pc)));
      if (dec_slot_valid != 8'd0)
        fail($sformatf("faulted block %s with slot valid %08b", pc_text(expected_pc),
                       dec_slot_valid));
      if (dec_page_fault)
        fail($sformatf("page fault on block %s, whose page the I-TLB maps",
                       pc_text(expected_pc)));
      if (dec_access_fault && !error_lines.exists(line))
        fail($sformatf("access fault on block %s, whose line %09h returned no beat error",
                       pc_text(expected_pc), line));
      stream_stopped = 1'b1;
      faults_taken++;
      return;
    end
    program_exit(expected_pc, exit_slot, taken, next);
    for (int slot = int'(expected_pc[2:0]); slot < 8 && dec_slot_valid[slot]; slot++) begin
      word = word_at(physical_word({dec_pc, slot[2:0]}));
      if (dec_instr[32*slot +: 32] !== word)
        fail($sformatf("instruction %08h at %s, frame %07h holds %08h", dec_instr[32*slot +: 32],
                       pc_text({dec_pc, slot[2:0]}), frame_of(expected_pc[36:10]), word));
    end
    for (int slot = 0; slot < 8; slot++)
      expected_valid[slot] = slot >= int'(expected_pc[2:0]) && slot <= exit_slot;
    if (dec_slot_valid != expected_valid)
      fail($sformatf("block %s with slot valid %08b, %08b expected", pc_text(expected_pc),
                     dec_slot_valid, expected_valid));
    if (dec_pred_taken != taken || int'(dec_pred_slot) != exit_slot || dec_pred_target != next)
      fail($sformatf("block %s exits taken %0b at slot %0d to %s, the program at slot %0d to %s",
                     pc_text(expected_pc), dec_pred_taken, dec_pred_slot,
                     pc_text(dec_pred_target), exit_slot, pc_text(next)));
    if (!anchor_known) begin
      anchor_known = 1'b1;
      anchor_id    = dec_ftq_id;
      anchor_slot  = 3'(exit_slot);
    end
    expected_pc = next;
  endfunction

  // ==========================================================================
  // Branch unit
  // ==========================================================================

  // Every redirect after the first names the entry of the first block, which
  // never gets its update, so each of them releases the younger entries.
  // The queue fills with park blocks between cases, and fetch then waits.
  typedef enum int {
    AT_ONCE,
    AFTER_REDIRECT,
    AFTER_REQUEST
  } trigger_t;

  typedef struct {
    pc_t             pc;
    trigger_t        trigger;
    int              lag;
    vpn_t            vpn;
    bit              timed;
    longint unsigned at;
  } redirect_t;

  redirect_t       redirects [$];
  longint unsigned redirects_taken = 0;
  longint unsigned last_redirect   = 0;

  function automatic void take_redirect();
    if (redirects.size() == 0)
      fail("redirect taken that the bench did not plan");
    if (redirects[0].timed && redirects[0].at != cycle)
      fail($sformatf("redirect to %s taken at cycle %0d, planned for %0d",
                     pc_text(redirects[0].pc), cycle, redirects[0].at));
    void'(redirects.pop_front());
    expected_pc    = bru_redirect_pc;
    stream_started = 1'b1;
    stream_stopped = 1'b0;
    redirects_taken++;
    last_redirect  = cycle;
    if (redirects.size() > 0 && redirects[0].trigger == AFTER_REDIRECT) begin
      redirects[0].timed = 1'b1;
      redirects[0].at  = cycle + longint'(redirects[0].lag);
    end
  endfunction

  function automatic void drive_redirect();
    bit offer;
    offer = redirects.size() > 0
            && (redirects[0].trigger == AT_ONCE || redirects[0].timed)
            && (!redirects[0].timed || redirects[0].at <= cycle + 1);
    bru_redirect_valid <= offer;
    if (offer) begin
      bru_redirect_pc     <= redirects[0].pc;
      bru_redirect_ftq_id <= anchor_known ? anchor_id : 5'd0;
      bru_redirect_slot   <= anchor_known ? anchor_slot : 3'd0;
      bru_redirect_taken  <= 1'b1;
    end
  endfunction

  // ==========================================================================
  // I-TLB: every page hits in one cycle
  // ==========================================================================

  typedef struct {
    longint unsigned due;
    vpn_t            vpn;
  } response_t;

  typedef struct {
    vpn_t            vpn;
    longint unsigned at;
  } request_t;

  response_t       responses [$];
  request_t        itlb_log [$];
  longint unsigned last_due = 0;

  function automatic void take_itlb_request();
    longint unsigned due;
    due = cycle + 1;
    if (responses.size() > 0 && due <= last_due)
      due = last_due + 1;
    last_due = due;
    responses.push_back('{due: due, vpn: itlb_req_vpn});
    itlb_log.push_back('{vpn: itlb_req_vpn, at: cycle});
    if (redirects.size() > 0 && redirects[0].trigger == AFTER_REQUEST && !redirects[0].timed
        && redirects[0].vpn == itlb_req_vpn) begin
      redirects[0].timed = 1'b1;
      redirects[0].at  = cycle + longint'(redirects[0].lag);
    end
  endfunction

  function automatic void drive_itlb();
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
      itlb_resp_valid <= 1'b1;
      itlb_resp_fault <= 1'b0;
      itlb_resp_ppn   <= frame_of(responses[0].vpn);
      void'(responses.pop_front());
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

  function automatic void take_beat();
    if (refill_error_beat == beats_taken)
      refill_failed = 1'b1;
    beats_taken++;
    if (beats_taken == 2) begin
      refill_outstanding = 1'b0;
      if (refill_failed)
        error_lines[refill_line] = 1'b1;
      else
        error_lines.delete(refill_line);
    end else begin
      beat_due = cycle + 1 + longint'(draw(3));
    end
  endfunction

  function automatic void take_refill_request();
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    refill_failed      = 1'b0;
    refill_error_beat  = -1;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    if (error_plan.exists(rfl_req_paddr)) begin
      refill_error_beat = error_plan[rfl_req_paddr];
      error_plan.delete(rfl_req_paddr);
    end
    refill_log.push_back('{line: rfl_req_paddr, at: cycle, error_beat: refill_error_beat});
  endfunction

  function automatic void drive_refill();
    if (rfl_beat_valid && !(rfl_beat_ready === 1'b1)) begin
      rfl_beat_valid <= 1'b1;
    end else if (refill_outstanding && beats_taken < 2 && cycle + 1 >= beat_due) begin
      rfl_beat_valid <= 1'b1;
      rfl_beat_data  <= beat_data(refill_line, beats_taken);
      rfl_beat_error <= refill_error_beat == beats_taken;
    end else begin
      rfl_beat_valid <= 1'b0;
      rfl_beat_error <= 1'b0;
    end
    rfl_req_ready <= 1'b1;
  endfunction

  function automatic bit line_requested(line_t line, longint unsigned since);
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint unsigned request_edge(line_t line, longint unsigned since);
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since)
        return refill_log[index].at;
    return 0;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  int quiet_cycles = 0;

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
      if (rfl_beat_ready && !refill_outstanding && !rfl_req_valid)
        fail("rfl_beat_ready high outside a refill");
      if (stream_started && !bru_redirect_ready)
        fail("bru_redirect_ready low after the initialisation sweep");

      // Transfers at this edge, the decode block before a redirect
      if (dec_valid && dec_ready)
        take_block();
      if (bru_redirect_valid && bru_redirect_ready)
        take_redirect();
      if (rfl_beat_valid && rfl_beat_ready)
        take_beat();
      if (rfl_req_valid && rfl_req_ready)
        take_refill_request();
      if (itlb_req_valid && itlb_req_ready)
        take_itlb_request();

      // Outputs for the next edge
      drive_redirect();
      drive_itlb();
      drive_refill();

      if (dec_valid || itlb_req_valid || rfl_req_valid || refill_outstanding
          || responses.size() > 0 || redirects.size() > 0)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (cycle > RUN_LIMIT)
        fail($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
    end
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_quiet();
    longint unsigned start;
    start = cycle;
    while (quiet_cycles < QUIET_CYCLES) begin
      @(negedge clk);
      if (cycle > start + QUIET_LIMIT)
        fail($sformatf("ports still busy %0d cycles on", QUIET_LIMIT));
    end
  endtask

  function automatic void plan(pc_t pc, trigger_t trigger = AT_ONCE, int lag = 0,
                               vpn_t vpn = '0);
    redirects.push_back('{pc: pc, trigger: trigger, lag: lag, vpn: vpn, timed: 1'b0, at: 0});
  endfunction

  task automatic wait_redirects();
    while (redirects.size() > 0)
      @(negedge clk);
  endtask

  // Waits for block pc after edge since, and gives its record
  task automatic wait_block(pc_t pc, longint unsigned since, output delivered_t found);
    longint unsigned start;
    start = cycle;
    forever begin
      foreach (delivered[index])
        if (delivered[index].block == pc[36:3] && delivered[index].at > since) begin
          found = delivered[index];
          return;
        end
      if (cycle > start + BLOCK_LIMIT)
        fail($sformatf("no block %s within %0d cycles", pc_text(pc), BLOCK_LIMIT));
      @(negedge clk);
    end
  endtask

  task automatic redirect_and_wait(pc_t pc, output delivered_t found);
    plan(pc);
    wait_redirects();
    wait_block(pc, last_redirect, found);
  endtask

  function automatic string error_text(int beat);
    return beat < 0 ? "no beat error" : $sformatf("an error on beat %0d", beat);
  endfunction

  // ==========================================================================
  // Cases: a line's own beat error
  // ==========================================================================

  // The refill of the line that the block waits for fails, so the block is
  // delivered with the access fault, and fetch waits for the next redirect.
  // The line is then refilled again without error.
  task automatic own_error_case(int beat);
    pc_t        target;
    delivered_t found;
    stage  = $sformatf("case own error, %s", error_text(beat));
    wait_quiet();
    target = fresh_line() + 37'(draw(16));
    error_plan[physical_line(target)] = beat;
    redirect_and_wait(target, found);
    if (!found.access_fault)
      fail($sformatf("block %s delivered without fault after %s on its own line",
                     pc_text(target), error_text(beat)));
    wait_quiet();
    redirect_and_wait(target, found);
    if (found.access_fault)
      fail($sformatf("block %s faulted again after a clean refill", pc_text(target)));
    $display("%s: block %s faulted, then delivered after a clean refill", stage,
             pc_text(target));
  endtask

  // ==========================================================================
  // Cases: a second redirect around the first one's way-find
  // ==========================================================================

  typedef enum int {
    SECOND_FRESH,
    SECOND_SAME_LINE,
    SECOND_CACHED
  } second_t;

  int windows_reached = 0;

  // The first redirect goes to line A, absent with its page in the I-TLB,
  // and is taken at E0. A's I-TLB request is taken at E1, and its way-find
  // misses at E2. The second redirect, to B, is taken at E<second_at>: E2
  // is the miss cycle, E1 and E3 are the controls on either side. A's
  // refill returns a_beat in error, and B's own refill b_beat.
  task automatic second_redirect_case(int second_at, int a_beat, second_t second, int b_beat);
    pc_t             first;
    pc_t             target;
    pc_t             third;
    line_t           first_line;
    line_t           target_line;
    longint unsigned first_edge;
    longint unsigned request;
    longint unsigned second_edge;
    longint unsigned taken;
    delivered_t      found;
    bit              window;
    string           kind;

    kind  = second == SECOND_FRESH ? "absent" : second == SECOND_SAME_LINE ? "in A's line"
                                                                            : "cached";
    stage = $sformatf("case B at E%0d, B %s, %s on A, %s on B", second_at, kind,
                      error_text(a_beat), error_text(b_beat));
    wait_quiet();
    first      = fresh_line() + 37'(draw(8));
    first_line = physical_line(first);
    case (second)
      SECOND_FRESH:     target = fresh_line() + 37'(draw(16));
      SECOND_SAME_LINE: target = {first[36:4], 1'b1, 3'(draw(8))};
      default: begin
        target = fresh_line() + 37'(draw(16));
        redirect_and_wait(target, found);
        wait_quiet();
      end
    endcase
    target_line = physical_line(target);
    if (a_beat >= 0)
      error_plan[first_line] = a_beat;
    if (b_beat >= 0 && second == SECOND_FRESH)
      error_plan[target_line] = b_beat;

    // The redirects
    plan(first);
    if (second_at == 1)
      plan(target, AFTER_REDIRECT, 1);
    else
      plan(target, AFTER_REQUEST, second_at - 1, first[36:10]);
    taken = redirects_taken;
    while (redirects_taken == taken)
      @(negedge clk);
    first_edge = last_redirect;
    wait_redirects();
    second_edge = last_redirect;
    request     = 0;
    foreach (itlb_log[index])
      if (request == 0 && itlb_log[index].at > first_edge && itlb_log[index].vpn == first[36:10])
        request = itlb_log[index].at;

    // B first, with the fault of its own line only
    wait_block(target, second_edge, found);
    if (b_beat >= 0 && second == SECOND_FRESH && !found.access_fault)
      fail($sformatf("block %s delivered without fault after %s on its own line",
                     pc_text(target), error_text(b_beat)));
    if (second == SECOND_FRESH && !line_requested(target_line, second_edge))
      fail($sformatf("block %s delivered but its line %09h was never requested",
                     pc_text(target), target_line));
    if (second == SECOND_SAME_LINE && found.access_fault)
      fail($sformatf("block %s delivered with the access fault of the refill that its %s",
                     pc_text(target), "redirect cancelled, as A's own restart"));
    if (second == SECOND_SAME_LINE && a_beat >= 0
        && request_edge(first_line, request_edge(first_line, first_edge) + 1) == 0)
      fail($sformatf("block %s delivered, but line %09h was not requested again after %s",
                     pc_text(target), first_line, error_text(a_beat)));

    // The window: B taken at the edge that answered A's request
    window = request != 0 && second_edge == request + 1 && line_requested(first_line, first_edge);
    if (window)
      windows_reached++;
    $display("%s: A %s taken at cycle %0d, its I-TLB request at %0d, B %s at %0d, %s",
             stage, pc_text(first), first_edge, request, pc_text(target), second_edge,
             window ? "in A's miss cycle, A's refill sent" : "outside A's miss cycle");
    if (second_at == 2 && second_edge != request + 1)
      fail($sformatf("B taken at cycle %0d, A's I-TLB request at %0d", second_edge, request));
    if (second_at == 2 && !window)
      fail($sformatf("line %09h of A never requested, so no refill was cancelled", first_line));

    // A faulted B is fetched again after a clean refill
    if (found.access_fault) begin
      wait_quiet();
      redirect_and_wait(target, found);
      if (found.access_fault)
        fail($sformatf("block %s faulted again after a clean refill", pc_text(target)));
    end

    // With B cached, the next block that waits for a refill
    if (second == SECOND_CACHED) begin
      while (refill_outstanding || (!line_requested(first_line, first_edge)
                                    && cycle < second_edge + 40))
        @(negedge clk);
      third = fresh_line() + 37'(draw(16));
      redirect_and_wait(third, found);
      if (!line_requested(physical_line(third), last_redirect))
        fail($sformatf("block %s delivered but its line was never requested", pc_text(third)));
    end
    error_plan.delete(first_line);
    error_plan.delete(target_line);
  endtask

  // ==========================================================================
  // Cases: a resteer that misses as its block restarts at F4
  // ==========================================================================

  // Block P jumps to block X, and P's NLP entry learns X's way. Lines Y of
  // X's set then come in until one takes X's way. Y's block at X's position
  // jumps at slot 7 to an absent line T, and its NLP entry is invalid after
  // the refill. P then predicts X in a way that holds Y: X's check resteers
  // to T, whose way-find misses at the edge at which X's own way restart
  // takes effect. X must be delivered with its own words and no fault.
  int resteer_rounds_moved = 0;
  int resteer_windows      = 0;

  task automatic resteer_case();
    pc_t             predecessor;
    pc_t             successor;
    pc_t             intruder;
    pc_t             target;
    line_t           successor_line;
    line_t           target_line;
    longint unsigned start;
    longint unsigned target_request;
    longint unsigned successor_request;
    delivered_t      found;
    int              beat;
    int              error_beats [3];

    error_beats    = '{0, -1, 1};
    stage          = "case resteer setup";
    predecessor    = pc_of(CODE_BASE + 39'h40);
    successor      = pc_of(CODE_BASE + 39'h80);
    place_jump(predecessor + 37'd7, successor);
    place_jump(successor + 37'd7, park_pc());
    successor_line = physical_line(successor);
    repeat (2) begin
      wait_quiet();
      redirect_and_wait(predecessor, found);
      wait_block(successor, found.at, found);
    end

    for (int round = 1; round <= RESTEER_ROUNDS; round++) begin
      beat        = error_beats[resteer_windows % 3];
      stage       = $sformatf("case resteer round %0d, %s on T", round, error_text(beat));
      intruder    = pc_of(CODE_BASE + 39'h80 + 39'(round) * 39'h2000);
      target      = fresh_line() + 37'(draw(8));
      target_line = physical_line(target);
      special_words[physical_word(intruder + 37'd7)] = jump_word((longint'(target)
                                                               - longint'(successor + 37'd7)) * 4);
      place_jump(intruder + 37'd15, park_pc());
      if (beat >= 0)
        error_plan[target_line] = beat;

      // Y into X's set
      wait_quiet();
      redirect_and_wait(intruder + 37'd8, found);

      // P, then X
      wait_quiet();
      redirect_and_wait(predecessor, found);
      start = found.at;
      wait_block(successor, start, found);
      target_request    = request_edge(target_line, start);
      successor_request = request_edge(successor_line, start);
      if (successor_request != 0)
        resteer_rounds_moved++;
      if (target_request != 0 && successor_request > target_request)
        resteer_windows++;
      if (target_request != 0 && successor_request == 0)
        fail($sformatf("line %09h of the resteer requested, but X's line %09h was not",
                       target_line, successor_line));
      $display("%s: X %s %s", stage, pc_text(successor),
               successor_request == 0 ? "hit" : target_request != 0
               ? $sformatf("resteered to %s, whose line went out at cycle %0d, then refilled at %0d",
                           pc_text(target), target_request, successor_request)
               : $sformatf("refilled at %0d without the resteer", successor_request));
      error_plan.delete(target_line);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    sweep;
    string part;
    delivered_t found;

    part = "all";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    fresh_start   = draw(112);
    place_jump(park_pc() + 37'd7, park_pc());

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

    // Sweep, then the park loop
    stage = "initialisation sweep";
    sweep = 0;
    while (bru_redirect_ready !== 1'b1) begin
      @(negedge clk);
      sweep++;
      if (sweep > SWEEP_LIMIT)
        fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset", sweep));
    end
    stage = "first redirect";
    redirect_and_wait(park_pc(), found);

    if (part == "all" || part == "window") begin
      own_error_case(0);
      second_redirect_case(2, 0, SECOND_FRESH, -1);
      second_redirect_case(2, 1, SECOND_FRESH, -1);
      second_redirect_case(2, -1, SECOND_FRESH, -1);
      second_redirect_case(2, 0, SECOND_SAME_LINE, -1);
      second_redirect_case(2, 1, SECOND_FRESH, 0);
      second_redirect_case(2, 0, SECOND_CACHED, -1);
      second_redirect_case(1, 0, SECOND_FRESH, -1);
      second_redirect_case(3, 0, SECOND_FRESH, -1);
      second_redirect_case(1, 1, SECOND_FRESH, -1);
      second_redirect_case(3, 1, SECOND_FRESH, 1);
      second_redirect_case(2, 1, SECOND_SAME_LINE, -1);
      own_error_case(1);
      second_redirect_case(2, 0, SECOND_FRESH, 1);
    end
    if (part == "all" || part == "resteer") begin
      resteer_case();
      if (resteer_windows < RESTEER_NEEDED)
        fail($sformatf("%0d resteers missed as their block restarted, %0d needed",
                       resteer_windows, RESTEER_NEEDED));
    end

    stage = "end";
    wait_quiet();
    $display("%0d blocks, %0d faulted, %0d redirects, %0d refills, %0d second redirects %s, %0d %s",
             blocks_taken, faults_taken, redirects_taken, refill_log.size(), windows_reached,
             "in a miss cycle", resteer_windows, "resteers in a way restart");
    $display("BENCH PASS");
    $finish;
  end

endmodule
