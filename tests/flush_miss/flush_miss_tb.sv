// ============================================================================
// flush_miss_tb.sv
// Flushes taken around a way-find miss
// ============================================================================

`timescale 1ns / 1ps

module flush_miss_tb;

  localparam real         HCLK_PERIOD_NS = 2.000;
  localparam real         AHB_HOLD_NS    = 0.1;
  localparam int          RESET_CYCLES   = 12;
  localparam int          SWEEP_LIMIT    = 400;
  localparam int          QUIET_CYCLES   = 30;
  localparam int          QUIET_LIMIT    = 2000;
  localparam int          BLOCK_LIMIT    = 1500;
  localparam int          FLUSH_LIMIT    = 2000;
  localparam int          AHB_LIMIT      = 64;
  localparam int          RUN_LIMIT      = 150000;
  localparam int          TAG_LIMIT      = 100;
  localparam logic [38:0] CODE_BASE      = 39'h0_3579_0000;

  // The redirect to A is taken REDIRECT_LEAD + offset core edges after an
  // aligned hclk edge, and the FLUSH write goes out WRITE_LEAD hclk edges
  // after it, so each offset moves the redirect one edge against the flush.
  localparam int          REDIRECT_LEAD  = 12;
  localparam int          WRITE_LEAD     = 6;
  localparam int          OFFSET_FIRST   = -10;
  localparam int          OFFSET_LAST    = 14;

  // A held line gets its first beat this many cycles after the FLUSH write
  // at the earliest, and never before FLUSH reads 0 again, so its tag write
  // follows the whole sweep.
  localparam int          BEAT_HOLD      = 300;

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

  real             period_ns     = 1.176;
  real             last_clk_rise = 0.0;
  longint unsigned hclk_cycles   = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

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

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [31:0]     special_words [word_address_t];
  bit              program_lines [line_t];
  int              set_tags [int];
  int              set_count = 0;
  int              set_start = 0;

  // Memory content changes with each flush. Jumps keep their place and
  // value, and every other word depends on the version.
  int              version = 0;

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

  // Every other word is an addi whose fields come from its physical address
  // and the memory version, so a word of another frame, another place or
  // the content before a flush fails the data check.
  function automatic logic [31:0] word_at(word_address_t address, int content);
    logic [63:0] mixed;
    if (special_words.exists(address))
      return special_words[address];
    mixed = ({26'd0, address} ^ (64'(content) << 40)) * 64'h9E37_79B9_7F4A_7C15;
    return {mixed[63:52], mixed[51:47], 3'b000, mixed[46:42], 7'b0010011};
  endfunction

  function automatic void place_jump(pc_t from, pc_t to);
    longint offset;
    offset = (longint'(to) - longint'(from)) * 4;
    if (offset >= 1048576 || offset < -1048576)
      fail($sformatf("jump from %s to %s out of reach", pc_text(from), pc_text(to)));
    special_words[physical_word(from)] = jump_word(offset);
  endfunction

  function automatic logic [255:0] beat_data(line_t line, int beat, int content);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = word_at({line, beat[0], slot[2:0]}, content);
    return data;
  endfunction

  // Park block, jumping to itself, where fetch waits between cases
  localparam logic [38:0] PARK_ADDRESS = CODE_BASE;

  function automatic pc_t park_pc();
    return pc_of(PARK_ADDRESS);
  endfunction

  // Each case takes a set of its own among sets 16 to 127. Its lines lie
  // 8 KB apart, so they share the set, and both blocks of each leave by a
  // jump to the park block at slot 7.
  function automatic int fresh_set();
    int set;
    set = 16 + (set_count * 37 + set_start) % 112;
    set_count++;
    return set;
  endfunction

  function automatic pc_t line_in_set(int set);
    int  tag;
    pc_t line;
    if (!set_tags.exists(set))
      set_tags[set] = 0;
    set_tags[set]++;
    tag = set_tags[set];
    if (tag > TAG_LIMIT)
      fail($sformatf("out of lines in set %0d", set));
    line = pc_of(CODE_BASE + 39'(tag) * 39'h2000 + 39'(set) * 39'h40);
    place_jump(line + 37'd7, park_pc());
    place_jump(line + 37'd15, park_pc());
    program_lines[physical_line(line)] = 1'b1;
    return line;
  endfunction

  // ==========================================================================
  // Memory side state
  // ==========================================================================

  typedef struct {
    line_t           line;
    longint unsigned at;
    int              error_beat;
    int              content;
  } refill_t;

  bit              refill_outstanding = 1'b0;
  line_t           refill_line        = '0;
  int              refill_content     = 0;
  int              refill_error_beat  = -1;
  bit              refill_failed      = 1'b0;
  int              beats_taken        = 0;
  longint unsigned beat_due           = 0;
  int              error_plan [line_t];
  bit              error_lines [line_t];
  refill_t         refill_log [$];

  // Beats of every refill wait while hold_beats is set, until the flush
  // has run and BEAT_HOLD cycles have passed since its write.
  bit              hold_beats          = 1'b0;
  bit              flush_done          = 1'b1;
  longint unsigned flush_write_cycle   = 0;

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
      word    = word_at(physical_word(slot_pc), version);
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
    logic [31:0] seen;
    pc_t         slot_pc;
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
      slot_pc = {dec_pc, slot[2:0]};
      word    = word_at(physical_word(slot_pc), version);
      seen    = dec_instr[32*slot +: 32];
      if (seen !== word && version > 0 && seen === word_at(physical_word(slot_pc), version - 1))
        fail($sformatf("stale instruction %08h at %s, the word before the latest flush, %s %08h",
                       seen, pc_text(slot_pc), "where memory now holds", word));
      if (seen !== word)
        fail($sformatf("instruction %08h at %s, frame %07h holds %08h", seen, pc_text(slot_pc),
                       frame_of(expected_pc[36:10]), word));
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
  typedef struct {
    pc_t             pc;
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
  endfunction

  function automatic void drive_redirect();
    bit offer;
    offer = redirects.size() > 0 && (!redirects[0].timed || redirects[0].at <= cycle + 1);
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

  function automatic longint unsigned itlb_request_edge(vpn_t vpn, longint unsigned since);
    foreach (itlb_log[index])
      if (itlb_log[index].vpn == vpn && itlb_log[index].at >= since)
        return itlb_log[index].at;
    return 0;
  endfunction

  // ==========================================================================
  // Memory side of the refill port
  // ==========================================================================

  function automatic bit beats_free();
    return !hold_beats || (flush_done && cycle >= flush_write_cycle + BEAT_HOLD);
  endfunction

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

  // The memory side reads the line when it takes the request, so a line
  // requested before a flush write comes back with the old content.
  function automatic void take_refill_request();
    if (refill_outstanding)
      fail($sformatf("refill request for %09h while line %09h is outstanding", rfl_req_paddr,
                     refill_line));
    if (!program_lines.exists(rfl_req_paddr))
      fail($sformatf("refill request for line %09h, which holds no block of the program",
                     rfl_req_paddr));
    refill_outstanding = 1'b1;
    refill_line        = rfl_req_paddr;
    refill_content     = version;
    refill_failed      = 1'b0;
    refill_error_beat  = -1;
    beats_taken        = 0;
    beat_due           = cycle + 4 + longint'(draw(7));
    if (error_plan.exists(rfl_req_paddr)) begin
      refill_error_beat = error_plan[rfl_req_paddr];
      error_plan.delete(rfl_req_paddr);
    end
    refill_log.push_back('{line: rfl_req_paddr, at: cycle, error_beat: refill_error_beat,
                           content: version});
  endfunction

  // A beat in error carries no word of the line.
  function automatic void drive_refill();
    logic [255:0] noise;
    if (rfl_beat_valid && !(rfl_beat_ready === 1'b1)) begin
      rfl_beat_valid <= 1'b1;
    end else if (refill_outstanding && beats_taken < 2 && cycle + 1 >= beat_due && beats_free())
    begin
      for (int part = 0; part < 8; part++)
        noise[32*part +: 32] = 32'(draw(1 << 30)) ^ 32'hA5A5_0F0F;
      rfl_beat_valid <= 1'b1;
      rfl_beat_data  <= refill_error_beat == beats_taken ? noise
                        : beat_data(refill_line, beats_taken, refill_content);
      rfl_beat_error <= refill_error_beat == beats_taken;
    end else begin
      rfl_beat_valid <= 1'b0;
      rfl_beat_error <= 1'b0;
    end
    rfl_req_ready <= 1'b1;
  endfunction

  function automatic int requests_between(line_t line, longint unsigned since,
                                          longint unsigned latest);
    int count;
    count = 0;
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since
          && refill_log[index].at <= latest)
        count++;
    return count;
  endfunction

  function automatic longint unsigned request_edge(line_t line, longint unsigned since);
    foreach (refill_log[index])
      if (refill_log[index].line == line && refill_log[index].at >= since)
        return refill_log[index].at;
    return 0;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE      = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ    = 2'b10;
  localparam logic [5:0] REGISTER_FLUSH  = 6'h04;

  // The caller stands a hold time after a rising edge of hclk. Returns at
  // the edge that ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [5:0] offset,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error);
    bit error_cycle;
    int waited;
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
    error     = ahb_hresp;
  endtask

  task automatic register_access(input bit write, input logic [5:0] offset,
                                 input logic [31:0] write_data, output logic [31:0] read_data);
    bit error;
    ahb_transfer(write, offset, write_data, read_data, error);
    if (error)
      fail($sformatf("%s of register %02h ended with ERROR", write ? "write" : "read", offset));
  endtask

  // The memory content changes as the write goes out, since software
  // writes the new code before it asks for the flush. FLUSH must then read
  // 1 while the flush runs and 0 once it has ended.
  task automatic flush_and_wait();
    logic [31:0]     data;
    bit              seen_running;
    longint unsigned start;
    flush_done        = 1'b0;
    version++;
    flush_write_cycle = cycle;
    register_access(1'b1, REGISTER_FLUSH, 32'h1, data);
    seen_running = 1'b0;
    start        = cycle;
    forever begin
      #AHB_HOLD_NS;
      register_access(1'b0, REGISTER_FLUSH, '0, data);
      if (data[0])
        seen_running = 1'b1;
      else if (seen_running)
        break;
      if (cycle > start + FLUSH_LIMIT)
        fail($sformatf("FLUSH %s %0d cycles after its write",
                       seen_running ? "still reads 1" : "never read 1", FLUSH_LIMIT));
    end
    flush_done = 1'b1;
  endtask

  // Waits for an hclk edge such that the edge that takes the FLUSH write's
  // address phase, WRITE_LEAD + 1 edges later, falls 35 to 65% into a clk
  // period. The flush then crosses in the same number of clk edges in
  // every case.
  task automatic align_phase();
    real phase;
    do begin
      @(posedge hclk);
      phase = ($realtime + HCLK_PERIOD_NS * real'(WRITE_LEAD + 1) - last_clk_rise) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.35 || phase > 0.65);
  endtask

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

  function automatic void plan(pc_t pc, longint unsigned at = 0);
    redirects.push_back('{pc: pc, timed: at != 0, at: at});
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

  // Visits a block after the flush. A line cached before the flush must be
  // requested again, and any other may hit. Returns whether it missed.
  task automatic visit(pc_t pc, bit must_miss, string what, output bit missed);
    delivered_t found;
    wait_quiet();
    redirect_and_wait(pc, found);
    if (found.access_fault)
      fail($sformatf("%s %s delivered with an access fault", what, pc_text(pc)));
    missed = request_edge(physical_line(pc), last_redirect) != 0;
    if (must_miss && !missed)
      fail($sformatf("%s %s, cached before the flush, hit after it without a refill", what,
                     pc_text(pc)));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef enum int {
    LANDED_BEFORE,
    LANDED_WINDOW,
    LANDED_OUTSTANDING,
    LANDED_FAULT
  } landing_t;

  function automatic string landing_text(landing_t landing);
    case (landing)
      LANDED_BEFORE:      return "before the way-find";
      LANDED_WINDOW:      return "in the miss window, line kept";
      LANDED_OUTSTANDING: return "while the line was outstanding";
      default:            return "with A's access fault";
    endcase
  endfunction

  int landings [string];
  int lines_kept    = 0;
  int out_at_write  = 0;

  function automatic string landing_key(string variant, landing_t landing);
    return $sformatf("%s: flushes %s", variant, landing_text(landing));
  endfunction

  function automatic int landed(string variant, landing_t landing);
    return landings.exists(landing_key(variant, landing)) ? landings[landing_key(variant, landing)]
                                                          : 0;
  endfunction

  // Line A is absent, with its page in the I-TLB, and shares its set with
  // others that are cached before the flush. The redirect to A is taken
  // offset edges later than the flush lead, so the flush is taken before
  // A's way-find, in its miss cycle or refill-start cycle, or while A's
  // line is outstanding. With late beats the line's beats wait until the
  // flush has ended, and error_beat puts an error on A's refill.
  task automatic flush_case(string variant, int offset, int others_count, bit late,
                            int error_beat, output landing_t landing);
    pc_t             first;
    pc_t             second;
    pc_t             others [$];
    line_t           first_line;
    int              set;
    int              requests;
    longint unsigned aligned;
    longint unsigned redirect_at;
    longint unsigned lookup;
    longint unsigned first_request;
    delivered_t      found;
    delivered_t      next;
    bit              missed;
    bit              second_missed;

    stage = $sformatf("case %s, offset %0d", variant, offset);
    wait_quiet();
    set = fresh_set();
    for (int index = 0; index < others_count; index++)
      others.push_back(line_in_set(set) + 37'(draw(16)));
    first      = line_in_set(set) + 37'(draw(16));
    second     = {first[36:4], ~first[3], 3'(draw(8))};
    first_line = physical_line(first);
    foreach (others[index]) begin
      redirect_and_wait(others[index], found);
      wait_quiet();
    end
    if (error_beat >= 0)
      error_plan[first_line] = error_beat;
    hold_beats = late;
    flush_done = 1'b0;

    // The redirect to A and the flush, at one phase of the two clocks
    align_phase();
    aligned     = cycle;
    redirect_at = aligned + longint'(REDIRECT_LEAD + offset);
    plan(first, redirect_at);
    repeat (WRITE_LEAD)
      @(posedge hclk);
    #AHB_HOLD_NS;
    flush_and_wait();
    wait_redirects();
    wait_block(first, redirect_at - 1, found);
    hold_beats = 1'b0;

    // Where the flush landed, as the ports show it
    lookup        = itlb_request_edge(first[36:10], redirect_at);
    first_request = request_edge(first_line, redirect_at);
    requests      = requests_between(first_line, redirect_at, found.at);
    if (requests == 0 || requests > 2)
      fail($sformatf("line %09h of A requested %0d times before A was delivered", first_line,
                     requests));
    if (found.access_fault)
      landing = LANDED_FAULT;
    else if (lookup > redirect_at + 3)
      landing = LANDED_BEFORE;
    else if (requests == 1)
      landing = LANDED_WINDOW;
    else
      landing = LANDED_OUTSTANDING;
    landings[landing_key(variant, landing)] = landed(variant, landing) + 1;

    // A line requested before the write is outstanding when the flush is
    // taken, so its tag is written invalid and A must miss again.
    if (late && error_beat < 0 && first_request <= flush_write_cycle) begin
      out_at_write++;
      if (requests != 2)
        fail($sformatf("line %09h of A requested at cycle %0d, before the FLUSH write at %0d, %s",
                       first_line, first_request, flush_write_cycle,
                       "yet A was delivered without a second request"));
    end

    // A's error is its own, or the flush dropped the line and A was fetched
    // again after a clean refill.
    if (error_beat >= 0 && !found.access_fault && requests != 2)
      fail($sformatf("block %s delivered without fault after %0d request of its line, %s",
                     pc_text(first), requests, "whose refill returned a beat error"));

    // The park block after A, then the lines cached before the flush
    if (!found.access_fault) begin
      wait_block(park_pc(), found.at, next);
      if (request_edge(physical_line(park_pc()), flush_write_cycle) == 0)
        fail($sformatf("park block %s, cached before the flush, hit after it without a refill",
                       pc_text(park_pc())));
    end
    foreach (others[index])
      visit(others[index], 1'b1, "block", missed);
    if (found.access_fault)
      visit(first, 1'b0, "block", missed);
    visit(second, 1'b0, "block", second_missed);
    if (landing == LANDED_WINDOW && !second_missed)
      lines_kept++;
    $display("%s: A %s taken at cycle %0d, its I-TLB request at %0d, %0d %s from %0d, %s %0d, %s",
             stage, pc_text(first), redirect_at, lookup, requests, "requests of its line",
             first_request, "FLUSH written at", flush_write_cycle, landing_text(landing));
    error_plan.delete(first_line);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int         sweep;
    int         window_offsets [$];
    landing_t   scan_landings [$];
    string      scan_text;
    landing_t   landing;
    delivered_t found;

    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    set_start     = draw(112);
    place_jump(park_pc() + 37'd7, park_pc());
    program_lines[physical_line(park_pc())] = 1'b1;

    // Resets from the start, released as the interface asks
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(posedge hclk);
    #AHB_HOLD_NS;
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

    // Scan of the redirect against the flush
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      flush_case("scan", offset, 1, 1'b1, -1, landing);
      scan_landings.push_back(landing);
      if (landing == LANDED_WINDOW)
        window_offsets.push_back(offset);
    end
    stage = "end of the scan";
    foreach (scan_landings[index])
      scan_text = {scan_text, scan_landings[index] == LANDED_BEFORE ? "b"
                              : scan_landings[index] == LANDED_WINDOW ? "W" : "o"};
    $display("scan from offset %0d to %0d: %s (o line out, W miss window, b before the way-find)",
             OFFSET_FIRST, OFFSET_LAST, scan_text);
    if (landed("scan", LANDED_BEFORE) == 0 || out_at_write == 0)
      fail("the scan did not reach both a flush before the way-find and a line out at the write");
    if (window_offsets.size() == 0)
      fail("no flush of the scan landed in the miss window");

    // Variants at the window offsets and their neighbours
    for (int offset = window_offsets[0] - 1; offset <= window_offsets[$] + 1; offset++) begin
      flush_case("set full", offset, 4, 1'b1, -1, landing);
      flush_case("set empty", offset, 0, 1'b1, -1, landing);
      flush_case("early beats", offset, 1, 1'b0, -1, landing);
      flush_case("beat error", offset, 1, 1'b1, offset & 1, landing);
    end
    stage = "end";
    foreach (landings[key])
      $display("%s, %0d", key, landings[key]);
    if (landed("set full", LANDED_WINDOW) == 0)
      fail("no flush with A's set full landed in the miss window");
    if (landed("set empty", LANDED_WINDOW) == 0)
      fail("no flush with A's set empty landed in the miss window");
    if (landed("beat error", LANDED_FAULT) == 0)
      fail("no flush case with a beat error on A delivered A with its access fault");

    wait_quiet();
    $display("%0d blocks, %0d faulted, %0d redirects, %0d refills, %0d flushes, %0d %s, %0d %s",
             blocks_taken, faults_taken, redirects_taken, refill_log.size(), version,
             out_at_write, "lines out at the FLUSH write", lines_kept,
             "window lines hit again after their flush");
    $display("BENCH PASS");
    $finish;
  end

endmodule
