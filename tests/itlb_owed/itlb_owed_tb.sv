// ============================================================================
// itlb_owed_tb.sv
// Bursts of redirects while an I-TLB walk holds responses
// ============================================================================

`timescale 1ns / 1ps

module itlb_owed_tb;

  localparam real         HCLK_PERIOD_NS = 2.000;
  localparam int          RESET_CYCLES   = 12;
  localparam int          SWEEP_LIMIT    = 400;
  localparam int          QUIET_CYCLES   = 30;
  localparam int          QUIET_LIMIT    = 2000;
  localparam int          BLOCK_LIMIT    = 400;
  localparam int          RUN_LIMIT      = 40000;
  localparam logic [38:0] CODE_BASE      = 39'h0_1357_0000;
  localparam logic [38:0] TARGET_BASE    = CODE_BASE - 39'hF_0000;
  localparam int          TARGET_PAGES   = 480;

  // A burst of at least 16 redirects behind a long walk must find the I-TLB
  // owing this many answers at once, or it did not reach the limit of the
  // design's count of owed answers.
  localparam int          OWED_NEEDED    = 14;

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
  bit              refused_pages [vpn_t];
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

  // Each target line has a page of its own, 4 KB after the last, within
  // reach of a jump to the park block, and lies in a set other than the
  // park block's. Both blocks of every line of the program leave by a jump
  // to the park block at slot 7. With parity at 0 or 1 the page is the next
  // one whose VA[12] has that value.
  int target_count = 0;

  function automatic pc_t page_line(pc_t page, logic [5:0] index);
    pc_t line;
    line = {page[36:10], index, 4'd0};
    place_jump(line + 37'd7, park_pc());
    place_jump(line + 37'd15, park_pc());
    return line;
  endfunction

  // Pages of the program, to name the frame that a wrong word came from
  vpn_t pages_used [$];

  function automatic string word_source(logic [31:0] word, pc_t pc);
    foreach (pages_used[index])
      if (word_at({frame_of(pages_used[index]), pc[9:0]}) == word)
        return $sformatf(", the word of frame %07h of page %010h", frame_of(pages_used[index]),
                         {pages_used[index], 12'd0});
    return "";
  endfunction

  function automatic pc_t target_line(int parity = -1);
    logic [5:0] index;
    pc_t        page;
    if (parity >= 0 && target_count % 2 != parity)
      target_count++;
    if (TARGET_BASE + 39'(target_count) * 39'h1000 == PARK_ADDRESS)
      target_count += 2;
    if (target_count >= TARGET_PAGES)
      fail("out of target pages");
    index = 6'(1 + (target_count * 29 + fresh_start) % 63);
    page  = pc_of(TARGET_BASE + 39'(target_count) * 39'h1000);
    target_count++;
    pages_used.push_back(page[36:10]);
    return page_line(page, index);
  endfunction

  // ==========================================================================
  // Memory side state
  // ==========================================================================

  typedef struct {
    line_t           line;
    longint unsigned at;
  } refill_t;

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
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
    if (dec_page_fault || dec_access_fault) begin
      if (dec_page_fault && dec_access_fault)
        fail($sformatf("block %s with both fault bits", pc_text(expected_pc)));
      if (dec_slot_valid != 8'd0)
        fail($sformatf("faulted block %s with slot valid %08b", pc_text(expected_pc),
                       dec_slot_valid));
      if (dec_page_fault && !refused_pages.exists(expected_pc[36:10]))
        fail($sformatf("page fault on block %s, whose page the I-TLB maps",
                       pc_text(expected_pc)));
      if (dec_access_fault)
        fail($sformatf("access fault on block %s, though no refill returns an error in this run",
                       pc_text(expected_pc)));
      stream_stopped = 1'b1;
      faults_taken++;
      return;
    end
    if (refused_pages.exists(expected_pc[36:10]))
      fail($sformatf("block %s of a refused page delivered without page fault",
                     pc_text(expected_pc)));
    program_exit(expected_pc, exit_slot, taken, next);
    for (int slot = int'(expected_pc[2:0]); slot < 8 && dec_slot_valid[slot]; slot++) begin
      word = word_at(physical_word({dec_pc, slot[2:0]}));
      if (dec_instr[32*slot +: 32] !== word)
        fail($sformatf("instruction %08h at %s, where its own frame %07h holds %08h%s",
                       dec_instr[32*slot +: 32], pc_text({dec_pc, slot[2:0]}),
                       frame_of(expected_pc[36:10]), word,
                       word_source(dec_instr[32*slot +: 32], {dec_pc, slot[2:0]})));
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
  // I-TLB: hits in one cycle, walks on chosen pages, answers in order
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
  int              walk_pages [vpn_t];
  int              most_owed  = 0;

  // A page in walk_pages answers its next request that many cycles late,
  // and every later request waits behind it.
  function automatic void take_itlb_request();
    longint unsigned due;
    due = cycle + 1;
    if (walk_pages.exists(itlb_req_vpn)) begin
      due = cycle + longint'(walk_pages[itlb_req_vpn]);
      walk_pages.delete(itlb_req_vpn);
    end
    if (responses.size() > 0 && due <= last_due)
      due = last_due + 1;
    last_due = due;
    responses.push_back('{due: due, vpn: itlb_req_vpn});
    itlb_log.push_back('{vpn: itlb_req_vpn, at: cycle});
    if (responses.size() > most_owed)
      most_owed = responses.size();
    if (redirects.size() > 0 && redirects[0].trigger == AFTER_REQUEST && !redirects[0].timed
        && redirects[0].vpn == itlb_req_vpn) begin
      redirects[0].timed = 1'b1;
      redirects[0].at  = cycle + longint'(redirects[0].lag);
    end
  endfunction

  function automatic void drive_itlb();
    vpn_t vpn;
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
      vpn              = responses[0].vpn;
      itlb_resp_valid <= 1'b1;
      itlb_resp_fault <= refused_pages.exists(vpn);
      itlb_resp_ppn   <= refused_pages.exists(vpn) ? ppn_t'(draw(1 << 28)) : frame_of(vpn);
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
    beats_taken++;
    if (beats_taken == 2) begin
      refill_outstanding = 1'b0;
    end else begin
      beat_due = cycle + 1 + longint'(draw(3));
    end
  endfunction

  function automatic void take_refill_request();
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    if (rfl_req_paddr != physical_line(expected_pc) && rfl_req_paddr != physical_line(park_pc()))
      fail($sformatf("refill request for line %09h while the stream waits for %s, whose line is %09h",
                     rfl_req_paddr, pc_text(expected_pc), physical_line(expected_pc)));
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    refill_log.push_back('{line: rfl_req_paddr, at: cycle});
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

  function automatic bit line_requested(line_t line, longint unsigned since);
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since)
        return 1'b1;
    return 1'b0;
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

  // ==========================================================================
  // Cases: bursts of redirects behind a walk
  // ==========================================================================

  int bursts_at_limit = 0;

  // The first redirect of a burst goes to a page whose walk takes
  // walk_cycles, so every later answer waits behind it. Each later redirect
  // follows the one before by 1 to gap_most edges, once the way-find before
  // it has had its request taken, and cancels that way-find while its
  // answer is still owed. The last target F is absent, or cached, and with
  // refused set every fourth target before it lies on a refused page.
  // With decoys, the targets before F lie on that many pages, each of which
  // has a line cached in F's set, so an answer paired with F by mistake
  // hits there and delivers another frame's words as F. F must come with its own frame's
  // words and no fault, only F's line may be requested, and two single
  // redirects after the burst must be answered in the same way.
  task automatic burst_case(int count, int gap_most, int walk_cycles, bit cached, bit refused,
                            int decoys = 0);
    pc_t             targets [$];
    pc_t             pages [$];
    pc_t             last;
    pc_t             single;
    longint unsigned first_edge;
    longint unsigned taken;
    delivered_t      found;
    int              requests;

    stage = $sformatf("case burst of %0d redirects, gaps of 1 to %0d, walk of %0d cycles, F %s%s%s",
                      count, gap_most, walk_cycles, cached ? "cached" : "absent",
                      refused ? ", refused pages" : "",
                      decoys > 0 ? $sformatf(", %0d decoys", decoys) : "");
    wait_quiet();
    if (decoys == 0) begin
      for (int index = 0; index < count; index++)
        targets.push_back(target_line() + 37'(draw(16)));
    end else begin
      for (int index = 0; index < decoys; index++)
        pages.push_back(target_line(0));
      for (int index = 0; index < count - 1; index++)
        targets.push_back(page_line(pages[index % decoys], 6'(1 + draw(63))) + 37'(draw(16)));
      targets.push_back(target_line(0) + 37'(draw(16)));
    end
    last = targets[count - 1];
    foreach (pages[index]) begin
      redirect_and_wait(page_line(pages[index], last[9:4]) + 37'(draw(16)), found);
      wait_quiet();
    end
    if (cached) begin
      redirect_and_wait(last, found);
      wait_quiet();
    end
    if (refused)
      for (int index = 2; index < count - 1; index += 4)
        refused_pages[targets[index][36:10]] = 1'b1;
    walk_pages[targets[0][36:10]] = walk_cycles;
    most_owed = 0;
    requests  = itlb_log.size();

    // The burst
    plan(targets[0]);
    for (int index = 1; index < count; index++)
      plan(targets[index], AFTER_REDIRECT, 1 + draw(gap_most));
    taken = redirects_taken;
    while (redirects_taken == taken)
      @(negedge clk);
    first_edge = last_redirect;
    wait_redirects();

    // F, with its own frame
    wait_block(last, last_redirect, found);
    if (!cached && !line_requested(physical_line(last), first_edge))
      fail($sformatf("block %s delivered but its line %09h was never requested", pc_text(last),
                     physical_line(last)));
    if (count >= 16 && walk_cycles > 2 * count * gap_most) begin
      if (most_owed < OWED_NEEDED)
        fail($sformatf("%0d answers outstanding at most during the burst, %0d needed", most_owed,
                       OWED_NEEDED));
      bursts_at_limit++;
    end
    $display("%s: %0d I-TLB requests, %0d answers outstanding at most, F %s at cycle %0d",
             stage, itlb_log.size() - requests, most_owed, pc_text(last), found.at);

    // Single redirects after the burst
    repeat (2) begin
      wait_quiet();
      single = target_line() + 37'(draw(16));
      redirect_and_wait(single, found);
      if (!line_requested(physical_line(single), last_redirect))
        fail($sformatf("block %s delivered but its line %09h was never requested",
                       pc_text(single), physical_line(single)));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int         sweep;
    delivered_t found;

    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    fresh_start   = draw(63);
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

    burst_case(14, 1, 40, 1'b0, 1'b0);
    burst_case(16, 1, 40, 1'b0, 1'b0);
    burst_case(17, 1, 40, 1'b0, 1'b0, 2);
    burst_case(18, 1, 50, 1'b0, 1'b0, 3);
    burst_case(17, 1, 40, 1'b0, 1'b0);
    burst_case(18, 1, 50, 1'b1, 1'b0);
    burst_case(20, 2, 90, 1'b0, 1'b1);
    burst_case(24, 1, 60, 1'b0, 1'b0);
    burst_case(17, 1, 40, 1'b1, 1'b1);
    burst_case(19, 3, 120, 1'b0, 1'b0);
    burst_case(17, 1, 1, 1'b0, 1'b0);

    stage = "end";
    wait_quiet();
    $display("%0d blocks, %0d faulted, %0d redirects, %0d I-TLB requests, %0d refills, %0d bursts at the limit",
             blocks_taken, faults_taken, redirects_taken, itlb_log.size(), refill_log.size(),
             bursts_at_limit);
    $display("BENCH PASS");
    $finish;
  end

endmodule
