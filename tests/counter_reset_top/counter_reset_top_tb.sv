// ============================================================================
// counter_reset_top_tb.sv
// Counter reads cut off by a core reset, whole block
// ============================================================================

`timescale 1ns / 1ps

module counter_reset_top_tb;

  localparam real        HCLK_PERIOD_NS    = 2.000;
  localparam real        HCLK_START_NS     = 0.37;
  localparam real        RELEASE_DELAY_NS  = 0.3;
  localparam real        SETTLE_NS         = 0.05;
  localparam real        LATE_INPUT_NS     = 1.0;
  localparam int         START_CYCLES      = 10;
  localparam int         RESET_CYCLES      = 4;
  localparam int         SWEEP_CYCLES      = 256;
  localparam int         POLL_GAP          = 8;
  localparam int         PHASE_SPREAD      = 7;
  localparam int         READY_LIMIT       = 400;
  localparam int         PHASE_LIMIT       = 100;
  localparam int         HISTORY           = 4096;
  localparam int         REPORT_LIMIT      = 10;
  localparam int         CRITICAL_NEEDED   = 4;
  localparam real        START_LIMIT_NS    = 5000.0;
  localparam real        CASE_LIMIT_NS     = 1000.0;
  localparam logic [3:0] OFFSET_CONTROL    = 4'h0;
  localparam logic [3:0] OFFSET_STATUS     = 4'h2;
  localparam logic [3:0] OFFSET_COUNTER    = 4'h4;
  localparam int         COUNTERS          = 4;
  localparam int         REDIRECT          = 2;
  localparam string      COUNTER_NAME [COUNTERS] = '{"BLOCKS", "RESTEERS", "REDIRECT", "MISSES"};
  localparam bit         FIRST_INVERTED    = `CORE_RUNNING_FIRST_INVERTED;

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
  logic [36:0]  bru_redirect_pc       = 37'h0_0091_A040;
  logic [4:0]   bru_redirect_ftq_id   = '0;
  logic [2:0]   bru_redirect_slot     = '0;
  logic         bru_redirect_taken    = 1'b1;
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

  // The block is the only slave on its bus.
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
    #HCLK_START_NS;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Crossing skew
  // ==========================================================================

  // The first stage of the core_running synchroniser is forced to a model
  // that sees its input LATE_INPUT_NS late and adds one more hclk cycle. The
  // crossing paths are bounded to one core period, so the input can arrive
  // that late while the acknowledge path is short. A second model without
  // either skew gives the edge at which the block's own synchroniser would
  // have let the fall through.
  logic running_input;
  logic running_late;
  logic skew_first;
  logic skew_second;
  logic even_first;
  logic running_hclk;
  logic request_clk;

  assign running_input = `CORE_RUNNING_INPUT ;
  assign running_hclk  = `CORE_RUNNING_SECOND_STAGE ;
  assign request_clk   = `COUNTER_REQUEST_STAGE ;

  always @(running_input) begin
    running_late <= #(LATE_INPUT_NS) running_input;
  end

  always @(posedge hclk) begin
    skew_first  <= running_late;
    skew_second <= skew_first;
    even_first  <= running_input;
  end

  initial begin
    force `CORE_RUNNING_FIRST_STAGE = skew_second ^ FIRST_INVERTED;
  end

  // ==========================================================================
  // Counter model
  // ==========================================================================

  // Only REDIRECT moves, by one at each clk edge after a redirect. The
  // values are kept by edge number, each one as it stood before the edge.
  // The redirect ready is sampled mid-cycle, and a reset that falls before
  // the edge clears it, as the port does.
  int          clk_cycle   = 0;
  int unsigned model_count [COUNTERS];
  int unsigned history     [COUNTERS][HISTORY];
  bit          count_pending;
  bit          reset_first;
  bit          reset_second;
  logic        redirect_ready_mid;
  int          reset_edge  = 0;
  realtime     reset_time  = 0.0;

  always @(negedge clk) begin
    redirect_ready_mid = bru_redirect_ready;
  end

  always @(posedge clk) begin
    bit core_reset_n;
    clk_cycle++;
    core_reset_n = reset_second && rst_n;
    for (int index = 0; index < COUNTERS; index++) begin
      history[index][clk_cycle % HISTORY] = model_count[index];
    end
    if (!core_reset_n) begin
      model_count = '{default: 0};
    end else begin
      model_count[REDIRECT] += 32'(count_pending);
    end
    count_pending = core_reset_n && redirect_ready_mid === 1'b1 && bru_redirect_valid;
    reset_second  = rst_n && reset_first;
    reset_first   = rst_n;
    if (!rst_n && reset_edge == 0) begin
      reset_edge = clk_cycle;
    end
  end

  function automatic bit value_at_edges(int counter, int unsigned value, int first, int last);
    for (int candidate = first; candidate <= last; candidate++) begin
      if (history[counter][candidate % HISTORY] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Crossing monitors
  // ==========================================================================

  int   hclk_cycle       = 0;
  logic request_before   = 1'b0;
  int   request_edge     = -1;
  bit   watch_fall       = 1'b0;
  logic running_level;
  logic even_level;
  logic skew_level;
  int   running_fall     = -1;
  int   even_fall        = -1;
  int   skew_fall        = -1;

  always @(posedge clk) begin
    #SETTLE_NS;
    if (request_clk !== request_before && request_edge < 0) begin
      request_edge = clk_cycle;
    end
    request_before = request_clk;
  end

  // The hclk edge at which the fall reaches the bus side, as the block gives
  // it, as the skew model foresees it and as an even crossing would give it
  always @(posedge hclk) begin
    hclk_cycle++;
    #SETTLE_NS;
    if (watch_fall) begin
      if (running_hclk !== running_level && running_fall < 0) begin
        running_fall = hclk_cycle;
      end
      if (skew_second !== skew_level && skew_fall < 0) begin
        skew_fall = hclk_cycle + 1;
      end
      if (even_first !== even_level && even_fall < 0) begin
        even_fall = hclk_cycle + 1;
      end
    end
  end

  // ==========================================================================
  // Data phases
  // ==========================================================================

  typedef struct {
    bit          ended;
    bit          error;
    bit          two_cycle;
    bit          unknown;
    logic [31:0] data;
    int          end_edge;
    realtime     end_time;
  } outcome_t;

  // The slave's outputs are taken mid-cycle, away from the edges at which
  // the netlist's flops change.
  outcome_t    outcome;
  logic        in_phase    = 1'b0;
  logic        error_first = 1'b0;
  logic        ready_mid;
  logic        response_mid;
  logic [31:0] data_mid;

  always @(negedge hclk) begin
    ready_mid    = ahb_hreadyout;
    response_mid = ahb_hresp;
    data_mid     = ahb_hrdata;
  end

  always @(posedge hclk) begin
    if (in_phase && ready_mid === 1'b1) begin
      in_phase          <= 1'b0;
      outcome.ended     = 1'b1;
      outcome.error     = response_mid !== 1'b0;
      outcome.two_cycle = error_first;
      outcome.unknown   = $isunknown(response_mid) || (response_mid === 1'b0 && $isunknown(data_mid));
      outcome.data      = data_mid;
      outcome.end_edge  = clk_cycle;
      outcome.end_time  = $realtime;
    end
    if (in_phase) begin
      error_first <= response_mid === 1'b1 && ready_mid === 1'b0;
    end
    if (ahb_hsel && ahb_htrans[1] && ready_mid === 1'b1) begin
      in_phase    <= 1'b1;
      error_first <= 1'b0;
      outcome      = '{ended: 1'b0, error: 1'b0, two_cycle: 1'b0, unknown: 1'b0, data: '0, end_edge: -1,
                       end_time: 0.0};
    end
  end

  // ==========================================================================
  // Bus and reset sequences
  // ==========================================================================

  int          failures      = 0;
  int          stalls        = 0;
  int          skew_misses   = 0;
  int          cuts          = 0;
  int          plain_reads   = 0;
  int          before_reset  = 0;
  int          taken_okay    = 0;
  int          taken_error   = 0;
  int          untaken_error = 0;
  int          critical      = 0;
  int          late_critical = 0;
  int          fall_delay [3];
  int          request_lead [6];
  logic [31:0] last_value;
  string       case_name     = "start";

  // Every bad read is counted, and the first few are printed.
  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %s, in %s (%0.3f ns)", message, case_name, $realtime);
    end
  endfunction

  // The address phase, taken at the next hclk edge
  task automatic start_transfer(logic [3:0] offset, bit write);
    @(posedge hclk);
    #SETTLE_NS;
    while (ready_mid !== 1'b1) begin
      @(posedge hclk);
      #SETTLE_NS;
    end
    ahb_hsel     = 1'b1;
    ahb_htrans   = 2'b10;
    ahb_haddr    = offset;
    ahb_hwrite   = write;
    request_edge = -1;
  endtask

  task automatic finish_transfer(logic [31:0] write_data, output bit ended);
    int cycles;
    @(posedge hclk);
    #SETTLE_NS;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    cycles     = 0;
    while (in_phase !== 1'b0 && cycles < PHASE_LIMIT) begin
      @(posedge hclk);
      #SETTLE_NS;
      cycles++;
    end
    ended = in_phase === 1'b0;
  endtask

  task automatic register_access(logic [3:0] offset, bit write, logic [31:0] write_data,
                                 output bit good, output logic [31:0] data);
    bit ended;
    start_transfer(offset, write);
    finish_transfer(write_data, ended);
    good = ended && !outcome.error && !outcome.unknown;
    data = outcome.data;
  endtask

  // STATUS.core_ready is polled until the core side has left reset and ended
  // its sweep.
  task automatic wait_for_core_ready();
    bit          good;
    logic [31:0] data;
    int          deadline;
    repeat (SWEEP_CYCLES) @(posedge clk);
    deadline = hclk_cycle + READY_LIMIT;
    while (hclk_cycle < deadline) begin
      register_access(OFFSET_STATUS, 1'b0, '0, good, data);
      if (good && data[0] === 1'b1) begin
        return;
      end
      repeat (POLL_GAP) @(posedge hclk);
    end
    stalls++;
    $display("%0.3f ns: STATUS.core_ready not read as 1 within %0d hclk cycles of the sweep", $realtime,
             READY_LIMIT);
  endtask

  // A read without reset must end OKAY with a value that the counter held
  // after its request reached the core side.
  task automatic plain_read(int counter);
    bit ended;

    start_transfer(OFFSET_COUNTER + 4'(counter), 1'b0);
    finish_transfer('0, ended);
    if (!ended) begin
      stalls++;
      fail($sformatf("read of %s did not end within %0d cycles", COUNTER_NAME[counter], PHASE_LIMIT));
      return;
    end
    plain_reads++;
    if (outcome.unknown) begin
      fail($sformatf("read of %s ended with unknown bits on the response or the data",
                     COUNTER_NAME[counter]));
    end else if (outcome.error) begin
      fail($sformatf("read of %s ended with ERROR, with the core running", COUNTER_NAME[counter]));
    end else if (request_edge < 0) begin
      fail($sformatf("read of %s ended OKAY with no request to the core side", COUNTER_NAME[counter]));
    end else if (!value_at_edges(counter, outcome.data, request_edge + 1, outcome.end_edge)) begin
      fail($sformatf("read of %s ended OKAY with %08h, a value that the counter did not hold from edge %0d to edge %0d",
                     COUNTER_NAME[counter], outcome.data, request_edge + 1, outcome.end_edge));
    end
    last_value = outcome.data;
  endtask

  // The core reset falls cut_ns after the edge that takes the address phase
  // of a read. A read that ended before the fall must end OKAY as without
  // reset. A read whose request reached the core side at the first edge of
  // the reset or later was not taken and must end with ERROR. A read that
  // the core side took earlier may end with ERROR, since the core entered
  // reset during it, or OKAY with a value that the counter held from the edge
  // after its request arrived to the first edge of the reset.
  task automatic cut_read(int counter, real cut_ns);
    bit       ended;
    longint   delay_ps;
    longint   fall_ps;
    outcome_t read_outcome;
    int       read_request;

    // Every clk and hclk edge falls on an even picosecond, so the reset is
    // moved to an odd one. A fall at an edge would race the synchroniser's
    // clear against that edge.
    delay_ps = longint'(cut_ns * 1000.0) + longint'((HCLK_PERIOD_NS - SETTLE_NS) * 1000.0);
    reset_edge   = 0;
    running_fall = -1;
    even_fall    = -1;
    skew_fall    = -1;
    start_transfer(OFFSET_COUNTER + 4'(counter), 1'b0);
    fall_ps = longint'($realtime * 1000.0) + delay_ps;
    if (fall_ps % 2 == 0) begin
      delay_ps++;
    end
    fork
      begin
        #(real'(delay_ps) / 1000.0);
        running_level      = running_hclk;
        even_level         = even_first;
        skew_level         = skew_second;
        watch_fall         = 1'b1;
        rst_n              = 1'b0;
        bru_redirect_valid = 1'b0;
        reset_time         = $realtime;
      end
      finish_transfer('0, ended);
    join
    if (!ended) begin
      stalls++;
      fail($sformatf("read of %s did not end within %0d cycles of the core reset",
                     COUNTER_NAME[counter], PHASE_LIMIT));
    end

    // The polls of STATUS below use the bus again.
    read_outcome = outcome;
    read_request = request_edge;
    while (reset_edge == 0) begin
      @(posedge clk);
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #RELEASE_DELAY_NS;
    rst_n              = 1'b1;
    bru_redirect_valid = 1'b1;
    wait_for_core_ready();
    watch_fall = 1'b0;
    cuts++;

    // The fall must reach the bus side where the skew model puts it, one or
    // two hclk edges after an even crossing would.
    if (running_fall < 0 || even_fall < 0 || running_fall != skew_fall
        || running_fall < even_fall + 1 || running_fall > even_fall + 2) begin
      skew_misses++;
      if (skew_misses <= REPORT_LIMIT) begin
        $display("%0.3f ns: core_running fell on the bus side at hclk edge %0d, %0d in the skew model, %0d for an even crossing",
                 $realtime, running_fall, skew_fall, even_fall);
      end
    end else begin
      fall_delay[running_fall - even_fall]++;
    end

    if (!ended) begin
      return;
    end
    if (read_request < 0) begin
      request_lead[5]++;
    end else begin
      request_lead[2 + (read_request - reset_edge < -2 ? -2 :
                        read_request - reset_edge > 2 ? 2 :
                        read_request - reset_edge)]++;
    end
    if (read_outcome.unknown) begin
      fail($sformatf("read of %s ended with unknown bits on the response or the data", COUNTER_NAME[counter]));
      return;
    end
    if (read_outcome.error && !read_outcome.two_cycle) begin
      fail($sformatf("read of %s ended with a one-cycle ERROR", COUNTER_NAME[counter]));
    end
    if (read_outcome.end_time < reset_time) begin
      before_reset++;
      if (read_outcome.error) begin
        fail($sformatf("read of %s ended with ERROR before the core reset", COUNTER_NAME[counter]));
      end else if (read_request < 0
                   || !value_at_edges(counter, read_outcome.data, read_request + 1, read_outcome.end_edge)) begin
        fail($sformatf("read of %s ended OKAY with %08h before the core reset, a value that the counter did not hold after its request",
                       COUNTER_NAME[counter], read_outcome.data));
      end
    end else if (read_request >= 0 && read_request < reset_edge) begin
      if (read_outcome.error) begin
        taken_error++;
      end else if (value_at_edges(counter, read_outcome.data, read_request + 1, reset_edge)) begin
        taken_okay++;
      end else begin
        fail($sformatf("counter read of %s ended OKAY with %08h, taken by the core side (request at edge %0d, reset at edge %0d) but a value that the counter did not hold from then%s",
                       COUNTER_NAME[counter], read_outcome.data, read_request, reset_edge,
                       read_outcome.data == last_value ? ", the value of the read before" : ""));
      end
    end else begin
      if (read_request == reset_edge) begin
        critical++;
        if (running_fall == even_fall + 2) begin
          late_critical++;
        end
      end
      if (read_outcome.error) begin
        untaken_error++;
      end else begin
        fail($sformatf("counter read of %s ended OKAY with %08h, not taken by the core side (request %s, reset at edge %0d, core_running %0d hclk edges late)%s",
                       COUNTER_NAME[counter], read_outcome.data,
                       read_request < 0 ? "never sent" : $sformatf("at edge %0d", read_request),
                       reset_edge, running_fall - even_fall,
                       read_outcome.data == last_value ? ", the value of the read before" : ""));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  real cut_first_ns = -1.5;
  real cut_step_ns  = 0.025;
  int  cut_steps    = 701;

  initial begin
    bit          passed;
    bit          good;
    logic [31:0] data;
    real         cut_ns;
    real         half_ps;
    int          counter;

    void'($value$plusargs("cut_first_ns=%f", cut_first_ns));
    void'($value$plusargs("cut_step_ns=%f", cut_step_ns));
    void'($value$plusargs("cut_steps=%d", cut_steps));
    $display("core_running first stage, forced:  %s", `CORE_RUNNING_FIRST_NAME);
    $display("core_running second stage:         %s", `CORE_RUNNING_SECOND_NAME);
    $display("counter_request second stage:      %s", `COUNTER_REQUEST_NAME);
    $display("clk %0.3f ns, %0d cuts from %0.3f ns in steps of %0.3f ns", period_ns, cut_steps, cut_first_ns,
             cut_step_ns);

    fork
      begin
        #(START_LIMIT_NS + CASE_LIMIT_NS * cut_steps);
        $display("not run: the cases did not end within %0.0f ns", START_LIMIT_NS + CASE_LIMIT_NS * cut_steps);
        $display("CHECK counter_reset_top FAIL %0d 0", failures);
        $error("time limit reached");
        $finish;
      end
    join_none

    half_ps = period_ns * 500.0;
    if (half_ps != real'(longint'(half_ps)) || longint'(half_ps) % 2 != 0) begin
      $display("not run: a clk half period of %0.1f ps is not an even number of picoseconds", half_ps);
      $display("CHECK counter_reset_top FAIL 0 0");
      $error("clk period not usable");
      $finish;
    end

    // Resets, fetch stopped, and the redirects that drive REDIRECT
    repeat (START_CYCLES) @(posedge clk);
    @(posedge hclk);
    #RELEASE_DELAY_NS;
    hresetn = 1'b1;
    @(posedge clk);
    #RELEASE_DELAY_NS;
    rst_n              = 1'b1;
    bru_redirect_valid = 1'b1;
    repeat (4) @(posedge hclk);
    register_access(OFFSET_CONTROL, 1'b1, 32'd0, good, data);
    register_access(OFFSET_CONTROL, 1'b0, 32'd0, good, data);
    if (!good || data !== 32'd0) begin
      fail($sformatf("CTRL read as %08h after a write of 0", data));
    end
    wait_for_core_ready();

    // Each case reads one counter without reset, so that the slave's held
    // value is known, and then cuts a read of the same counter. Four cases
    // take a whole number of clk and hclk cycles, so each case starts up to
    // six hclk cycles later. Otherwise every read of one counter would meet
    // the same clk phase.
    for (int step = 0; step < cut_steps; step++) begin
      cut_ns    = cut_first_ns + cut_step_ns * step;
      counter   = step % COUNTERS;
      case_name = $sformatf("case %0d, %s read, core reset %0.3f ns after its address phase",
                            step, COUNTER_NAME[counter], cut_ns);
      repeat (step % PHASE_SPREAD) @(posedge hclk);
      plain_read(counter);
      cut_read(counter, cut_ns);
    end

    $display("%0d reads without reset, %0d reads cut by a core reset", plain_reads, cuts);
    $display("cut reads: %0d ended before the reset, %0d taken and OKAY, %0d taken and ERROR, %0d not taken and ERROR",
             before_reset, taken_okay, taken_error, untaken_error);
    $display("request edge against the first reset edge: 2 or more before %0d, 1 before %0d, at it %0d, 1 after %0d, 2 or more after %0d, no request %0d",
             request_lead[0], request_lead[1], request_lead[2], request_lead[3], request_lead[4],
             request_lead[5]);
    $display("core_running fall on the bus side against an even crossing: 1 hclk edge late %0d, 2 edges late %0d",
             fall_delay[1], fall_delay[2]);
    $display("requests at the reset edge: %0d, %0d of them with core_running two edges late", critical,
             late_critical);

    passed = failures == 0;
    if (critical < CRITICAL_NEEDED || late_critical < CRITICAL_NEEDED) begin
      $display("not run: the request met the reset edge %0d times, %0d with core_running two edges late, %0d of each needed",
               critical, late_critical, CRITICAL_NEEDED);
      passed = 1'b0;
    end
    if (skew_misses != 0) begin
      $display("not run: the core_running skew did not take effect in %0d of %0d resets", skew_misses, cuts);
      passed = 1'b0;
    end
    if (stalls != 0) begin
      $display("not run: %0d waits timed out", stalls);
      passed = 1'b0;
    end
    $display("CHECK counter_reset_top %s %0d 0", passed ? "PASS" : "FAIL", failures);
    if (!passed) begin
      $error("a counter read cut off by a core reset ended wrongly, or the cases did not run");
    end
    $finish;
  end

endmodule
