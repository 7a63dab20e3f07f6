// ============================================================================
// fault_reset_tb.sv
// Resets and flushes inside the windows of both faults
// ============================================================================

`timescale 1ns / 1ps

module fault_reset_tb;

  localparam real         HCLK_PERIOD_NS = 2.000;
  localparam real         AHB_HOLD_NS    = 0.1;
  localparam int          RESET_CYCLES   = 12;
  localparam int          SWEEP_CYCLES   = 256;
  localparam int          SWEEP_LIMIT    = 400;
  localparam int          QUIET_CYCLES   = 30;
  localparam int          QUIET_LIMIT    = 3000;
  localparam int          BLOCK_LIMIT    = 1500;
  localparam int          POINT_LIMIT    = 400;
  localparam int          FLUSH_LIMIT    = 2000;
  localparam int          AHB_LIMIT      = 64;
  localparam int          FIRST_ACCESS   = 8;
  localparam int          RUN_LIMIT      = 200000;
  localparam int          FRESH_TAGS     = 30;
  localparam int          TARGET_PAGES   = 240;
  localparam logic [38:0] CODE_BASE      = 39'h0_1468_0000;
  localparam logic [38:0] TARGET_BASE    = CODE_BASE - 39'hF_0000;

  // An event in a burst must meet this many answers outstanding at the
  // I-TLB at least once for each kind, or it never came near the limit of
  // the design's count of owed answers.
  localparam int          OWED_NEEDED    = 13;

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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  ifu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real             period_ns   = 1.176;
  longint unsigned hclk_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge hclk)
    hclk_cycles++;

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

  int              reached [string];
  longint unsigned blocks_since_reset    = 0;
  longint unsigned redirects_since_reset = 0;
  longint unsigned misses_since_reset    = 0;

  function automatic void count(string what);
    reached[what] = reached.exists(what) ? reached[what] + 1 : 1;
  endfunction

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [31:0]     special_words [word_address_t];
  bit              program_lines [line_t];
  vpn_t            pages_used [$];
  int              fresh_count  = 0;
  int              fresh_start  = 0;
  int              target_count = 0;
  int              target_start = 0;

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

  function automatic pc_t program_line(pc_t line);
    place_jump(line + 37'd7, park_pc());
    place_jump(line + 37'd15, park_pc());
    program_lines[physical_line(line)] = 1'b1;
    pages_used.push_back(line[36:10]);
    return line;
  endfunction

  // A fresh line of the miss cases lies above the park block in sets 16 to
  // 127, and consecutive ones take different sets. Both of its blocks leave
  // by a jump to the park block at slot 7.
  function automatic pc_t fresh_line();
    int set;
    int tag;
    set = 16 + (fresh_count * 37 + fresh_start) % 112;
    tag = 1 + fresh_count / 112;
    if (tag > FRESH_TAGS)
      fail("out of fresh lines");
    fresh_count++;
    return program_line(pc_of(CODE_BASE + 39'(tag) * 39'h2000 + 39'(set) * 39'h40));
  endfunction

  // A target of the bursts has a page of its own below the park block, so
  // each answer names another frame. A page comes round again after
  // TARGET_PAGES targets with another line.
  function automatic pc_t target_line();
    int   page;
    int   round;
    pc_t  line;
    page  = target_count % TARGET_PAGES;
    round = target_count / TARGET_PAGES;
    if (round > 8)
      fail("out of target lines");
    target_count++;
    line = pc_of(TARGET_BASE + 39'(page) * 39'h1000);
    line = {line[36:10], 6'(1 + (page * 29 + round * 7 + target_start) % 63), 4'd0};
    return program_line(line);
  endfunction

  function automatic string word_source(logic [31:0] word, pc_t pc);
    foreach (pages_used[index])
      if (word_at({frame_of(pages_used[index]), pc[9:0]}) == word)
        return $sformatf(", the word of frame %07h of page %010h", frame_of(pages_used[index]),
                         {pages_used[index], 12'd0});
    return "";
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

  // Beats of the current refill beyond beat_gate wait. A line listed in
  // gate_plan opens its refill with that gate.
  int              beat_gate = 2;
  int              gate_plan [line_t];

  // In the burst part, every refill must be for the line that the stream
  // waits for or for the park block.
  bit              strict_refill = 1'b0;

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

  // Decode takes a block in decode_percent of the cycles, and now and then
  // stalls for 5 to 30 cycles in a row.
  int              decode_percent = 100;
  int              stall_left     = 0;
  longint unsigned decode_waits   = 0;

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
      fail("block delivered before the first redirect after the core reset");
    if (stream_stopped)
      fail($sformatf("block %s delivered after a faulted block, with no redirect between",
                     pc_text({dec_pc, 3'd0})));
    if (dec_pc != expected_pc[36:3])
      fail($sformatf("block %s delivered where the stream goes to %s", pc_text({dec_pc, 3'd0}),
                     pc_text(expected_pc)));
    blocks_taken++;
    blocks_since_reset++;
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

  function automatic void drive_decode();
    if (stall_left > 0) begin
      stall_left--;
      dec_ready <= 1'b0;
    end else if (decode_percent < 100 && draw(40) == 0) begin
      stall_left = 4 + draw(26);
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= draw(100) < decode_percent;
    end
  endfunction

  // ==========================================================================
  // Branch unit
  // ==========================================================================

  // Every redirect after the first of a core reset names the entry of the
  // first block after it, which never gets its update, so each of them
  // releases the younger entries. The queue fills with park blocks between
  // cases, and fetch then waits.
  typedef enum int {
    AT_ONCE,
    AT_EDGE,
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

  typedef struct {
    pc_t             pc;
    longint unsigned at;
  } taken_t;

  redirect_t       redirects [$];
  taken_t          redirect_log [$];
  longint unsigned redirects_taken = 0;
  longint unsigned last_redirect   = 0;

  function automatic longint unsigned redirect_edge(pc_t pc, longint unsigned since);
    foreach (redirect_log[index])
      if (redirect_log[index].pc == pc && redirect_log[index].at >= since)
        return redirect_log[index].at;
    return 0;
  endfunction

  function automatic void take_redirect();
    if (redirects.size() == 0)
      fail("redirect taken that the bench did not plan");
    if (redirects[0].timed && redirects[0].at != cycle)
      fail($sformatf("redirect to %s taken at cycle %0d, planned for %0d",
                     pc_text(redirects[0].pc), cycle, redirects[0].at));
    void'(redirects.pop_front());
    redirect_log.push_back('{pc: bru_redirect_pc, at: cycle});
    expected_pc    = bru_redirect_pc;
    stream_started = 1'b1;
    stream_stopped = 1'b0;
    redirects_taken++;
    redirects_since_reset++;
    last_redirect  = cycle;
    if (redirects.size() > 0 && redirects[0].trigger == AFTER_REDIRECT) begin
      redirects[0].timed = 1'b1;
      redirects[0].at    = cycle + longint'(redirects[0].lag);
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
  longint unsigned last_due      = 0;
  longint unsigned answers_sent  = 0;
  int              walk_pages [vpn_t];
  int              most_owed     = 0;
  int              itlb_percent  = 100;
  longint unsigned itlb_waits    = 0;

  // A page in walk_pages answers its next request that many cycles late,
  // and every later request waits behind it.
  function automatic void take_itlb_request();
    longint unsigned due;
    if (!stream_started)
      fail("I-TLB request before the first redirect after the core reset");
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
      redirects[0].at    = cycle + longint'(redirects[0].lag);
    end
  endfunction

  function automatic void drive_itlb();
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
      itlb_resp_valid <= 1'b1;
      itlb_resp_fault <= 1'b0;
      itlb_resp_ppn   <= frame_of(responses[0].vpn);
      answers_sent++;
      void'(responses.pop_front());
    end else begin
      itlb_resp_valid <= 1'b0;
      itlb_resp_fault <= 1'(draw(2));
      itlb_resp_ppn   <= ppn_t'(draw(1 << 28));
    end
    itlb_req_ready <= draw(100) < itlb_percent;
  endfunction

  function automatic longint unsigned itlb_request_edge(vpn_t vpn, longint unsigned since);
    foreach (itlb_log[index])
      if (itlb_log[index].vpn == vpn && itlb_log[index].at >= since)
        return itlb_log[index].at;
    return 0;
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
    if (!stream_started)
      fail("refill request before the first redirect after the core reset");
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    if (!program_lines.exists(rfl_req_paddr))
      fail($sformatf("refill request for line %09h, which holds no block of the program",
                     rfl_req_paddr));
    if (strict_refill && rfl_req_paddr != physical_line(expected_pc)
        && rfl_req_paddr != physical_line(park_pc()))
      fail($sformatf("refill request for line %09h while the stream waits for %s, whose line is %09h",
                     rfl_req_paddr, pc_text(expected_pc), physical_line(expected_pc)));
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    refill_failed      = 1'b0;
    refill_error_beat  = -1;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    beat_gate          = 2;
    misses_since_reset++;
    if (error_plan.exists(rfl_req_paddr)) begin
      refill_error_beat = error_plan[rfl_req_paddr];
      error_plan.delete(rfl_req_paddr);
    end
    if (gate_plan.exists(rfl_req_paddr)) begin
      beat_gate = gate_plan[rfl_req_paddr];
      gate_plan.delete(rfl_req_paddr);
    end
    refill_log.push_back('{line: rfl_req_paddr, at: cycle, error_beat: refill_error_beat});
  endfunction

  // A beat in error carries no word of the line.
  function automatic void drive_refill();
    logic [255:0] noise;
    if (rfl_beat_valid && !(rfl_beat_ready === 1'b1)) begin
      rfl_beat_valid <= 1'b1;
    end else if (refill_outstanding && beats_taken < beat_gate && cycle + 1 >= beat_due) begin
      for (int part = 0; part < 8; part++)
        noise[32*part +: 32] = 32'(draw(1 << 30)) ^ 32'h5A5A_F0F0;
      rfl_beat_valid <= 1'b1;
      rfl_beat_data  <= refill_error_beat == beats_taken ? noise
                        : beat_data(refill_line, beats_taken);
      rfl_beat_error <= refill_error_beat == beats_taken;
    end else begin
      rfl_beat_valid <= 1'b0;
      rfl_beat_error <= 1'b0;
    end
    rfl_req_ready <= 1'b1;
  endfunction

  function automatic void open_gates();
    beat_gate = 2;
    gate_plan.delete();
  endfunction

  function automatic longint unsigned request_edge(line_t line, longint unsigned since);
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since)
        return refill_log[index].at;
    return 0;
  endfunction

  // ==========================================================================
  // Core reset of the neighbours
  // ==========================================================================

  // The memory side, the I-TLB and the branch unit are reset with rst_n, so
  // owed answers, beats and planned redirects go with it.
  bit              sweeping              = 1'b0;
  longint unsigned release_cycle         = 0;

  always @(negedge rst_n) begin
    if (running) begin
      redirects.delete();
      responses.delete();
      walk_pages.delete();
      error_plan.delete();
      error_lines.delete();
      open_gates();
      last_due              = 0;
      refill_outstanding    = 1'b0;
      beats_taken           = 0;
      stream_started        = 1'b0;
      stream_stopped        = 1'b0;
      anchor_known          = 1'b0;
      blocks_since_reset    = 0;
      redirects_since_reset = 0;
      misses_since_reset    = 0;
      bru_redirect_valid    = 1'b0;
      itlb_resp_valid       = 1'b0;
      rfl_beat_valid        = 1'b0;
      rfl_beat_error        = 1'b0;
      #0.01;
      if ({dec_valid, bru_redirect_ready, bru_update_ready, itlb_req_valid, rfl_req_valid,
           rfl_beat_ready} !== 6'd0)
        fail("core valid or ready not 0 just after the fall of rst_n");
    end
  end

  always @(negedge hresetn) begin
    if (running) begin
      #0.01;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b just after the fall of hresetn, 1 and 0 expected",
                       ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge hclk) begin
    if (running && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b at an hclk edge inside the fabric reset",
                     ahb_hreadyout, ahb_hresp));
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE        = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ      = 2'b10;
  localparam logic [5:0] REGISTER_CTRL     = 6'h00;
  localparam logic [5:0] REGISTER_FLUSH    = 6'h04;
  localparam logic [5:0] REGISTER_STATUS   = 6'h08;
  localparam logic [5:0] REGISTER_BLOCKS   = 6'h10;
  localparam logic [5:0] REGISTER_REDIRECT = 6'h18;
  localparam logic [5:0] REGISTER_MISSES   = 6'h1C;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED
  } response_kind_t;

  logic [31:0]     ctrl_value        = 32'h7;
  bit              flush_parity      = 1'b0;
  longint unsigned flush_write_cycle = 0;

  function automatic void ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endfunction

  // The caller stands a hold time after a rising edge of hclk. Returns at
  // the edge that ends the data phase, or at the fall of hresetn, since the
  // master is reset with the fabric.
  task automatic ahb_transfer(input bit write, input logic [5:0] offset,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output response_kind_t response);
    bit error_cycle;
    int waited;
    read_data = '0;
    response  = AHB_ABORTED;
    if (!hresetn)
      return;
    ahb_hsel   = 1'b1;
    ahb_haddr  = offset[5:2];
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    do begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        ahb_idle();
        return;
      end
    end while (ahb_hready !== 1'b1);
    #AHB_HOLD_NS;
    ahb_idle();
    ahb_hwdata  = write_data;
    error_cycle = 1'b0;
    waited      = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn)
        return;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown hreadyout or hresp");
      if (ahb_hreadyout)
        break;
      if (error_cycle)
        fail("ERROR response longer than two cycles");
      error_cycle = ahb_hresp;
      waited++;
      if (waited > AHB_LIMIT)
        fail($sformatf("data phase at offset %02h still open after %0d hclk cycles", offset,
                       AHB_LIMIT));
    end
    if (ahb_hresp != error_cycle)
      fail(ahb_hresp ? "ERROR response without its first cycle"
                     : "ERROR first cycle ended with OKAY");
    if (!write && !ahb_hresp && $isunknown(ahb_hrdata))
      fail("unknown read data");
    read_data = ahb_hrdata;
    response  = ahb_hresp ? AHB_ERROR : AHB_OKAY;
  endtask

  task automatic register_access(input bit write, input logic [5:0] offset,
                                 input logic [31:0] write_data, output logic [31:0] read_data,
                                 output response_kind_t response);
    @(posedge hclk);
    #AHB_HOLD_NS;
    ahb_transfer(write, offset, write_data, read_data, response);
    if (write && offset == REGISTER_FLUSH && write_data[0] && response == AHB_OKAY)
      flush_parity = ~flush_parity;
  endtask

  task automatic register_read(input logic [5:0] offset, output logic [31:0] data);
    response_kind_t response;
    register_access(1'b0, offset, '0, data, response);
    if (response != AHB_OKAY)
      fail($sformatf("read of register %02h ended with %s", offset, response.name()));
  endtask

  task automatic register_write(input logic [5:0] offset, input logic [31:0] data);
    logic [31:0]    ignored;
    response_kind_t response;
    register_access(1'b1, offset, data, ignored, response);
    if (response != AHB_OKAY)
      fail($sformatf("write of register %02h ended with %s", offset, response.name()));
  endtask

  task automatic register_expect(input logic [5:0] offset, input logic [31:0] expected,
                                 input string when);
    logic [31:0] data;
    register_read(offset, data);
    if (data !== expected)
      fail($sformatf("register %02h reads %08h %s, %08h expected", offset, data, when, expected));
  endtask

  task automatic register_expect_error(input bit write, input logic [5:0] offset,
                                       input string when);
    logic [31:0]    data;
    response_kind_t response;
    register_access(write, offset, 32'h1, data, response);
    if (response != AHB_ERROR)
      fail($sformatf("%s of register %02h %s ended with %s, ERROR expected",
                     write ? "write" : "read", offset, when, response.name()));
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    register_write(REGISTER_CTRL, value);
    ctrl_value = value;
  endtask

  // FLUSH must read 1 while the flush runs and 0 once it has ended.
  task automatic flush_wait();
    logic [31:0]     data;
    bit              seen_running;
    longint unsigned start;
    seen_running = 1'b0;
    start        = cycle;
    forever begin
      register_read(REGISTER_FLUSH, data);
      if (data[0])
        seen_running = 1'b1;
      else if (seen_running)
        break;
      if (cycle > start + FLUSH_LIMIT)
        fail($sformatf("FLUSH %s %0d cycles after its write",
                       seen_running ? "still reads 1" : "never read 1", FLUSH_LIMIT));
    end
  endtask

  // The caller stands a hold time after a rising edge of hclk.
  task automatic flush_write_now();
    logic [31:0]    ignored;
    response_kind_t response;
    flush_write_cycle = cycle;
    ahb_transfer(1'b1, REGISTER_FLUSH, 32'h1, ignored, response);
    if (response != AHB_OKAY)
      fail($sformatf("write of FLUSH ended with %s", response.name()));
    flush_parity = ~flush_parity;
  endtask

  task automatic flush_now();
    register_write(REGISTER_FLUSH, 32'h1);
    flush_wait();
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  int quiet_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (running && !rst_n) begin
      if ({dec_valid, bru_redirect_ready, bru_update_ready, itlb_req_valid, rfl_req_valid,
           rfl_beat_ready} !== 6'd0)
        fail("core valid or ready not 0 at an edge inside the core reset");
      bru_redirect_valid <= 1'b0;
      itlb_resp_valid    <= 1'b0;
      rfl_beat_valid     <= 1'b0;
      rfl_beat_error     <= 1'b0;
      itlb_req_ready     <= draw(100) < itlb_percent;
      drive_decode();
      quiet_cycles = 0;
    end else if (running) begin
      if ($isunknown({dec_valid, bru_redirect_ready, bru_update_ready, itlb_req_valid,
                      rfl_req_valid, rfl_beat_ready}))
        fail("unknown valid or ready at a core port");
      if (itlb_req_valid && $isunknown(itlb_req_vpn))
        fail("unknown bits on the I-TLB request");
      if (rfl_req_valid && $isunknown(rfl_req_paddr))
        fail("unknown bits on the refill request");
      if (rfl_beat_ready && !refill_outstanding && !rfl_req_valid)
        fail("rfl_beat_ready high outside a refill");

      // Readiness after a core reset
      if (sweeping) begin
        if (bru_redirect_ready) begin
          if (cycle < release_cycle + SWEEP_CYCLES)
            fail($sformatf("bru_redirect_ready %0d cycles after the core reset, before the sweep ended",
                           cycle - release_cycle));
          sweeping = 1'b0;
        end else if (cycle > release_cycle + SWEEP_LIMIT) begin
          fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset",
                         cycle - release_cycle));
        end
      end else if (!bru_redirect_ready) begin
        fail("bru_redirect_ready low after the initialisation sweep");
      end
      if (dec_valid && !dec_ready)
        decode_waits++;
      if (itlb_req_valid && !itlb_req_ready)
        itlb_waits++;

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
      drive_decode();
      drive_redirect();
      drive_itlb();
      drive_refill();

      if (dec_valid || itlb_req_valid || rfl_req_valid || refill_outstanding
          || responses.size() > 0 || redirects.size() > 0 || sweeping)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end
    if (running && cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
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
                               vpn_t vpn = '0, longint unsigned at = 0);
    redirects.push_back('{pc: pc, trigger: trigger, lag: lag, vpn: vpn, timed: trigger == AT_EDGE,
                          at: at});
  endfunction

  task automatic wait_redirects();
    longint unsigned start;
    start = cycle;
    while (redirects.size() > 0) begin
      @(negedge clk);
      if (cycle > start + BLOCK_LIMIT)
        fail($sformatf("planned redirect still not taken %0d cycles on", BLOCK_LIMIT));
    end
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

  // A block that the stream waits for must come with its own words and no
  // fault, and its line must have been requested when it was absent.
  task automatic expect_block(pc_t pc, longint unsigned since, bit absent, string what);
    delivered_t found;
    wait_block(pc, since, found);
    if (found.access_fault || found.page_fault)
      fail($sformatf("%s %s delivered with a fault", what, pc_text(pc)));
    if (absent && request_edge(physical_line(pc), since) == 0)
      fail($sformatf("%s %s delivered but its line %09h was never requested", what, pc_text(pc),
                     physical_line(pc)));
  endtask

  // A line that was cached before a reset of one side alone must still hit,
  // since such a reset never starts a flush, and one cached before a flush
  // must miss.
  task automatic revisit(pc_t pc, bit must_hit, string what);
    delivered_t found;
    wait_quiet();
    redirect_and_wait(pc, found);
    if (found.access_fault || found.page_fault)
      fail($sformatf("%s %s delivered with a fault", what, pc_text(pc)));
    if (must_hit && request_edge(physical_line(pc), last_redirect) != 0)
      fail($sformatf("%s %s missed, as if a flush had run", what, pc_text(pc)));
    if (!must_hit && request_edge(physical_line(pc), last_redirect) == 0)
      fail($sformatf("%s %s, cached before the flush, hit after it without a refill", what,
                     pc_text(pc)));
  endtask

  // Sets the flush toggle to 1 and CTRL away from its reset value, so that
  // a reset of one side alone can be seen if it starts a flush or leaves
  // the enables alone.
  task automatic prepare_reset(logic [31:0] ctrl);
    if (!flush_parity)
      flush_now();
    set_ctrl(ctrl);
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  typedef enum int {
    NO_EVENT,
    CORE_RESET,
    FABRIC_RESET,
    FLUSH_EVENT
  } event_t;

  function automatic string event_text(event_t kind);
    case (kind)
      CORE_RESET:   return "core reset";
      FABRIC_RESET: return "fabric reset";
      FLUSH_EVENT:  return "flush";
      default:      return "no event";
    endcase
  endfunction

  // Asserts rst_n now, checks the slave through the reset, releases it, and
  // accesses both sides in the first cycles after. The first redirect, to
  // restart, is offered from the first edge after the release and may be
  // taken only after the sweep. The counters then hold only what followed.
  task automatic core_reset_now(pc_t restart);
    logic [31:0]     data;
    response_kind_t  response;
    longint unsigned fall;
    longint unsigned start;
    int              hold;
    hold  = 3 + draw(10);
    fall  = cycle;
    rst_n = 1'b0;

    // The slave keeps running
    register_expect(REGISTER_CTRL, ctrl_value, "during the core reset");
    register_expect(REGISTER_STATUS, 32'h0, "during the core reset");
    register_expect_error(1'b1, REGISTER_FLUSH, "during the core reset");
    while (cycle < fall + longint'(hold))
      @(negedge clk);

    // Release, then the first cycles after it
    @(posedge clk);
    #(period_ns * 0.55);
    rst_n         = 1'b1;
    release_cycle = cycle;
    sweeping      = 1'b1;
    plan(restart);
    @(posedge hclk);
    #AHB_HOLD_NS;
    ahb_transfer(1'b1, REGISTER_FLUSH, 32'h1, data, response);
    if (response != AHB_ERROR)
      fail($sformatf("write of FLUSH in the first hclk cycle after the core reset ended with %s, %s",
                     response.name(), "ERROR expected"));
    register_expect(REGISTER_CTRL, ctrl_value, "after the core reset");
    start = cycle;
    do begin
      register_read(REGISTER_STATUS, data);
      if (cycle > start + SWEEP_LIMIT)
        fail("STATUS.core_ready still 0 after the sweep");
    end while (data !== 32'h1);
    register_expect(REGISTER_FLUSH, 32'h0, "once the core is ready");

    // The first block, then the counters of the core domain
    wait_redirects();
    expect_block(restart, release_cycle, 1'b1, "first block after the core reset");
    wait_quiet();
    register_expect(REGISTER_BLOCKS, 32'(blocks_since_reset), "after the core reset");
    register_expect(REGISTER_REDIRECT, 32'(redirects_since_reset), "after the core reset");
    register_expect(REGISTER_MISSES, 32'(misses_since_reset), "after the core reset");

    // No flush follows, although the toggle stood at 1 and FLUSH was written
    while (cycle < release_cycle + longint'(SWEEP_CYCLES + 300))
      @(negedge clk);
    revisit(restart, 1'b1, "first block after the core reset");
  endtask

  // Asserts hresetn now and releases it after a rising edge of hclk. An
  // address phase driven at once after the release is taken at the next
  // edge and must end OKAY with CTRL back at its reset value.
  task automatic fabric_reset_now();
    logic [31:0]     data;
    response_kind_t  response;
    longint unsigned released;
    hresetn = 1'b0;
    repeat (2 + draw(4))
      @(posedge hclk);
    @(posedge hclk);
    #AHB_HOLD_NS;
    hresetn  = 1'b1;
    released = hclk_cycles;
    ahb_transfer(1'b0, REGISTER_CTRL, '0, data, response);
    if (response != AHB_OKAY || data !== 32'h7)
      fail($sformatf("first read of CTRL after the fabric reset ended with %s and %08h, %s",
                     response.name(), data, "OKAY and 00000007 expected"));
    if (hclk_cycles > released + longint'(FIRST_ACCESS))
      fail($sformatf("first access after the fabric reset took %0d hclk cycles",
                     hclk_cycles - released));
    ctrl_value   = 32'h7;
    flush_parity = 1'b0;
  endtask

  // ==========================================================================
  // Part miss: the window of a redirect in the way-find miss cycle
  // ==========================================================================

  typedef enum int {
    AT_MISS_CYCLE,
    AT_REFILL_START,
    BEFORE_BEATS,
    BETWEEN_BEATS,
    B_WAITING
  } miss_point_t;

  function automatic string miss_point_text(miss_point_t point);
    case (point)
      AT_MISS_CYCLE:   return "in A's miss cycle";
      AT_REFILL_START: return "in A's refill-start cycle";
      BEFORE_BEATS:    return "before A's beats";
      BETWEEN_BEATS:   return "between A's beats";
      default:         return "while B's refill waits";
    endcase
  endfunction

  function automatic string miss_key(event_t kind, miss_point_t point);
    return $sformatf("miss, %s %s", kind == FLUSH_EVENT ? "flush written" : event_text(kind),
                     miss_point_text(point));
  endfunction

  // Line A and line B are absent, their pages in the I-TLB. The redirect to
  // A is taken at E0 and A's way-find misses at E2, in the cycle in which
  // the redirect to B is taken, so A's refill goes on with its restart
  // cancelled and error_beat in error. The event lands at point. B must
  // then come with its own words and no fault, after the event or, for a
  // core reset, as the first block after it. A flush is written lead
  // edges before the redirect to A, or at the point.
  task automatic miss_case(event_t kind, miss_point_t point, int error_beat, int lead = 0);
    pc_t             first;
    pc_t             target;
    pc_t             witness;
    line_t           first_line;
    line_t           target_line;
    longint unsigned first_edge;
    longint unsigned target_edge;
    longint unsigned request;
    longint unsigned start;
    longint unsigned since;
    delivered_t      found;
    bit              fired;
    bit              window;
    string           where;

    where = miss_key(kind, point);
    if (kind == FLUSH_EVENT && lead > 0)
      where = $sformatf("miss, flush written %0d edges before A", lead);
    stage = $sformatf("case %s, an error on beat %0d of A, I-TLB ready %0d%%, decode ready %0d%%",
                      where, error_beat, itlb_percent, decode_percent);
    wait_quiet();
    if (kind == CORE_RESET)
      prepare_reset(draw(2) ? 32'h3 : 32'h5);
    if (kind == FABRIC_RESET)
      prepare_reset(draw(2) ? 32'h5 : 32'h3);
    if (kind == FABRIC_RESET || kind == FLUSH_EVENT) begin
      witness = fresh_line() + 37'(draw(16));
      redirect_and_wait(witness, found);
      wait_quiet();
    end
    first       = fresh_line() + 37'(draw(8));
    target      = fresh_line() + 37'(draw(16));
    first_line  = physical_line(first);
    target_line = physical_line(target);
    error_plan[first_line] = error_beat;
    case (point)
      BEFORE_BEATS:  gate_plan[first_line]  = 0;
      BETWEEN_BEATS: gate_plan[first_line]  = 1;
      B_WAITING:     gate_plan[target_line] = 0;
      default:       ;
    endcase
    if (kind == FLUSH_EVENT && lead > 0)
      gate_plan[first_line] = 0;

    // The redirects, and a flush ahead of them
    start = cycle;
    if (kind == FLUSH_EVENT && lead > 0) begin
      @(posedge hclk);
      #AHB_HOLD_NS;
      plan(first, AT_EDGE, 0, '0, cycle + longint'(lead));
      plan(target, AFTER_REQUEST, 1, first[36:10]);
      flush_write_now();
    end else begin
      plan(first);
      plan(target, AFTER_REQUEST, 1, first[36:10]);
    end
    while (redirect_edge(first, start) == 0) begin
      @(negedge clk);
      if (cycle > start + POINT_LIMIT)
        fail($sformatf("redirect to A %s not taken", pc_text(first)));
    end
    first_edge = redirect_edge(first, start);

    // The point
    fired = kind == FLUSH_EVENT && lead > 0;
    while (!fired) begin
      @(negedge clk);
      request = itlb_request_edge(first[36:10], first_edge);
      case (point)
        AT_MISS_CYCLE:
          fired = request != 0 && cycle == request && redirects.size() == 1;
        AT_REFILL_START:
          fired = request != 0 && redirects.size() == 0 && last_redirect == cycle
                  && cycle == request + 1 && request_edge(first_line, first_edge) == 0;
        BEFORE_BEATS:
          fired = refill_outstanding && refill_line == first_line && beats_taken == 0
                  && cycle >= request_edge(first_line, first_edge) + 2;
        BETWEEN_BEATS:
          fired = refill_outstanding && refill_line == first_line && beats_taken == 1;
        default:
          fired = refill_outstanding && refill_line == target_line && beats_taken == 0;
      endcase
      if (!fired && cycle > first_edge + POINT_LIMIT)
        fail($sformatf("the point %s was never reached", miss_point_text(point)));
    end
    #(period_ns * 0.1 * real'(1 + draw(3)));
    since = kind == FLUSH_EVENT && lead > 0 ? flush_write_cycle : cycle;

    // The event
    case (kind)
      CORE_RESET: begin
        count(miss_key(kind, point));
        core_reset_now(target);
      end
      FABRIC_RESET: begin
        count(miss_key(kind, point));
        fabric_reset_now();
        open_gates();
      end
      FLUSH_EVENT: begin
        if (lead == 0) begin
          count(miss_key(kind, point));
          @(posedge hclk);
          #AHB_HOLD_NS;
          flush_write_now();
        end
        flush_wait();
        open_gates();
      end
      default: ;
    endcase

    // B, then the lines cached before the event
    if (kind != CORE_RESET) begin
      wait_redirects();
      target_edge = redirect_edge(target, first_edge);
      expect_block(target, target_edge, 1'b1, "block B");
      request = itlb_request_edge(first[36:10], first_edge);
      window  = request != 0 && target_edge == request + 1
                && request_edge(first_line, first_edge) != 0;
      if (!window)
        fail($sformatf("B taken at cycle %0d, A's I-TLB request at %0d, A's line %s", target_edge,
                       request, request_edge(first_line, first_edge) != 0 ? "requested"
                                                                          : "never requested"));
      if (kind == FLUSH_EVENT && lead > 0)
        count(request > first_edge + 3 ? "miss, flush taken before A's way-find"
                                       : "miss, flush taken after A's I-TLB request");
    end
    if (kind == FABRIC_RESET) begin
      register_expect(REGISTER_FLUSH, 32'h0, "after the fabric reset");
      revisit(witness, 1'b1, "block");
    end
    if (kind == FLUSH_EVENT)
      revisit(witness, 1'b0, "block");
    $display("%s: A %s at cycle %0d, its I-TLB request at %0d, B %s, event at %0d", stage,
             pc_text(first), first_edge, itlb_request_edge(first[36:10], first_edge),
             pc_text(target), since);
    error_plan.delete(first_line);
    open_gates();
  endtask

  // ==========================================================================
  // Part owed: bursts of redirects behind an I-TLB walk
  // ==========================================================================

  typedef enum int {
    MID_BURST,
    BURST_END,
    ANSWERS_DRAIN
  } owed_point_t;

  function automatic string owed_point_text(owed_point_t point);
    case (point)
      MID_BURST: return "in mid-burst";
      BURST_END: return "at the end of the burst";
      default:   return "while the owed answers drain";
    endcase
  endfunction

  function automatic string owed_key(event_t kind, owed_point_t point);
    return $sformatf("owed, %s %s", event_text(kind), owed_point_text(point));
  endfunction

  function automatic string owed_limit_key(event_t kind);
    return $sformatf("owed, %s with %0d or more answers owed", event_text(kind), OWED_NEEDED);
  endfunction

  // The first redirect of a burst goes to a page whose walk takes
  // walk_cycles, and each later one follows the one before by one edge, so
  // it cancels that way-find while its answer is owed. The event lands at
  // point. The last target F, or after a core reset the first block after
  // it, must come with its own frame's words and no fault.
  task automatic owed_case(event_t kind, owed_point_t point, int burst, int walk_cycles);
    pc_t             targets [$];
    pc_t             last;
    pc_t             restart;
    pc_t             witness;
    longint unsigned first_edge;
    longint unsigned taken;
    longint unsigned answers;
    delivered_t      found;
    bit              fired;
    int              owed;

    stage = $sformatf("case %s, burst of %0d, walk of %0d cycles, I-TLB ready %0d%%, %s %0d%%",
                      owed_key(kind, point), burst, walk_cycles, itlb_percent, "decode ready",
                      decode_percent);
    wait_quiet();
    if (kind == CORE_RESET)
      prepare_reset(32'h3);
    if (kind == FABRIC_RESET)
      prepare_reset(32'h5);
    if (kind == FABRIC_RESET || kind == FLUSH_EVENT) begin
      witness = target_line() + 37'(draw(16));
      redirect_and_wait(witness, found);
      wait_quiet();
    end
    for (int index = 0; index < burst; index++)
      targets.push_back(target_line() + 37'(draw(16)));
    last    = targets[burst - 1];
    restart = target_line() + 37'(draw(16));
    walk_pages[targets[0][36:10]] = walk_cycles;
    most_owed     = 0;
    strict_refill = 1'b1;

    // The burst
    plan(targets[0]);
    for (int index = 1; index < burst; index++)
      plan(targets[index], AFTER_REDIRECT, 1);
    taken = redirects_taken;
    while (redirects_taken == taken)
      @(negedge clk);
    first_edge = last_redirect;
    answers    = answers_sent;

    // The point
    fired = 1'b0;
    while (!fired) begin
      @(negedge clk);
      case (point)
        MID_BURST:
          fired = redirects_taken - taken >= longint'(burst / 2);
        BURST_END:
          fired = redirects.size() == 0 && cycle == last_redirect + 1;
        default:
          fired = redirects.size() == 0 && answers_sent > answers
                  && request_edge(physical_line(last), first_edge) == 0;
      endcase
      if (!fired && cycle > first_edge + POINT_LIMIT)
        fail($sformatf("the point %s was never reached", owed_point_text(point)));
    end
    #(period_ns * 0.1 * real'(1 + draw(3)));
    owed = responses.size();
    count(owed_key(kind, point));
    if (owed >= OWED_NEEDED)
      count(owed_limit_key(kind));

    // The event
    case (kind)
      CORE_RESET: begin
        core_reset_now(restart);
        last = restart;
      end
      FABRIC_RESET:
        fabric_reset_now();
      FLUSH_EVENT: begin
        register_write(REGISTER_FLUSH, 32'h1);
        flush_wait();
      end
      default: ;
    endcase

    // F, then the line cached before the event
    if (kind != CORE_RESET) begin
      wait_redirects();
      expect_block(last, last_redirect, 1'b1, "last target F");
    end
    if (kind == FABRIC_RESET) begin
      register_expect(REGISTER_FLUSH, 32'h0, "after the fabric reset");
      revisit(witness, 1'b1, "block");
    end
    if (kind == FLUSH_EVENT)
      revisit(witness, 1'b0, "block");
    $display("%s: %0d answers owed at the event, %0d at most, %s %s", stage, owed, most_owed,
             kind == CORE_RESET ? "first block after the reset" : "F", pc_text(last));
    strict_refill = 1'b0;
    walk_pages.delete();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic set_rates(int case_number);
    itlb_percent   = case_number % 3 == 1 ? 70 : 100;
    decode_percent = case_number % 2 == 1 ? 75 : 100;
  endtask

  initial begin
    int          sweep;
    int          case_number;
    string       part;
    string       needed [$];
    delivered_t  found;
    miss_point_t points [5];
    owed_point_t owed_points [3];
    event_t      kinds [3];

    part = "all";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    fresh_start   = draw(112);
    target_start  = draw(63);
    place_jump(park_pc() + 37'd7, park_pc());
    program_lines[physical_line(park_pc())] = 1'b1;
    points      = '{AT_MISS_CYCLE, AT_REFILL_START, BEFORE_BEATS, BETWEEN_BEATS, B_WAITING};
    owed_points = '{MID_BURST, BURST_END, ANSWERS_DRAIN};
    kinds       = '{CORE_RESET, FABRIC_RESET, FLUSH_EVENT};

    // Resets from the start, released as the interface asks
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(posedge hclk);
    #AHB_HOLD_NS;
    hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n         = 1'b1;
    running       = 1'b1;
    release_cycle = cycle;
    sweeping      = 1'b1;

    // Sweep, then the park loop
    stage = "initialisation sweep";
    sweep = 0;
    while (sweeping) begin
      @(negedge clk);
      sweep++;
      if (sweep > SWEEP_LIMIT)
        fail($sformatf("bru_redirect_ready still low %0d cycles after the core reset", sweep));
    end
    stage = "first redirect";
    redirect_and_wait(park_pc(), found);

    case_number = 0;
    if (part == "all" || part == "miss") begin
      foreach (kinds[kind_index])
        foreach (points[point_index]) begin
          set_rates(case_number++);
          miss_case(kinds[kind_index], points[point_index], (point_index + seed) % 2);
          needed.push_back(miss_key(kinds[kind_index], points[point_index]));
        end
      for (int lead = 2; lead <= 10; lead++) begin
        set_rates(case_number++);
        miss_case(FLUSH_EVENT, AT_MISS_CYCLE, lead % 2, lead);
      end
      needed.push_back("miss, flush taken before A's way-find");
      needed.push_back("miss, flush taken after A's I-TLB request");
      set_rates(case_number++);
      miss_case(NO_EVENT, AT_MISS_CYCLE, 0);
      set_rates(case_number++);
      miss_case(NO_EVENT, AT_MISS_CYCLE, 1);
    end
    if (part == "all" || part == "owed") begin
      foreach (kinds[kind_index]) begin
        foreach (owed_points[point_index]) begin
          set_rates(case_number++);
          itlb_percent = 100;
          owed_case(kinds[kind_index], owed_points[point_index], 17 + draw(4), 40 + draw(21));
          needed.push_back(owed_key(kinds[kind_index], owed_points[point_index]));
        end
        needed.push_back(owed_limit_key(kinds[kind_index]));
        set_rates(1);
        owed_case(kinds[kind_index], BURST_END, 18, 50);
      end
      set_rates(0);
      owed_case(NO_EVENT, BURST_END, 17, 40);
      set_rates(3);
      owed_case(NO_EVENT, BURST_END, 20, 60);
    end

    // Every case and both kinds of wait must have been reached
    stage = "end";
    wait_quiet();
    foreach (needed[index])
      if (!reached.exists(needed[index]))
        fail($sformatf("never reached: %s", needed[index]));
    if (decode_waits == 0 || itlb_waits == 0)
      fail($sformatf("%0d cycles with a block held by decode and %0d with an I-TLB request %s",
                     decode_waits, itlb_waits, "held, both needed"));
    foreach (reached[what])
      $display("%s: %0d", what, reached[what]);
    $display("%0d blocks, %0d faulted, %0d redirects, %0d I-TLB requests, %0d refills, %s %0d, %s %0d",
             blocks_taken, faults_taken, redirects_taken, itlb_log.size(), refill_log.size(),
             "decode stall cycles", decode_waits, "I-TLB wait cycles", itlb_waits);
    $display("BENCH PASS");
    $finish;
  end

endmodule
