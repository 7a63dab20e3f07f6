// ============================================================================
// counter_reset_tb.sv
// Counter reads cut off by a core reset
// ============================================================================

`timescale 1ns / 1ps

module counter_reset_tb;

  localparam real        HCLK_PERIOD_NS   = 2.000;
  localparam real        HCLK_START_NS    = 0.37;
  localparam real        RELEASE_DELAY_NS = 0.3;
  localparam real        SETTLE_NS        = 0.05;
  localparam real        CUT_FIRST_NS     = -1.5;
  localparam real        CUT_STEP_NS      = 0.025;
  localparam int         CUT_STEPS        = 701;
  localparam int         START_CYCLES     = 10;
  localparam int         READY_DELAY      = 20;
  localparam int         RESET_CYCLES     = 4;
  localparam int         PHASE_LIMIT      = 100;
  localparam int         WAIT_LIMIT       = 200;
  localparam int         HISTORY          = 4096;
  localparam int         REPORT_LIMIT     = 10;
  localparam real        RUN_LIMIT_NS     = 200000.0;
  localparam logic [3:0] OFFSET_COUNTER   = 4'h4;
  localparam int         COUNTERS         = 4;
  localparam string      COUNTER_NAME [COUNTERS] = '{"BLOCKS", "RESTEERS", "REDIRECT", "MISSES"};

  // Each counter counts in one cycle of every COUNTER_STRIDE, so the four
  // differ and a value names the few edges at which it could be taken.
  localparam int         COUNTER_STRIDE [COUNTERS] = '{1, 2, 3, 4};

  // The slave is placed once for each skew of two hclk crossings. The
  // plusargs of the synchroniser model give the core_running crossing one
  // more cycle in variants 1 and 2, and a late input as well in variant 2.
  // Variant 3 has a slow counter_acknowledge crossing.
  localparam int         VARIANTS         = 4;
  localparam int         RUNNING_SLOW     = 1;
  localparam int         RUNNING_LATE     = 2;
  localparam int         ACKNOWLEDGE_SLOW = 3;
  localparam string      VARIANT_NAME [VARIANTS] = '{"even", "core_running one cycle late",
                                                     "core_running late", "acknowledge late"};

  // Each variant must meet this many reads whose request reached the core
  // side at the edge at which core_running falls, and variant 2 as many in
  // which its core_running level also reached the bus side two edges late.
  localparam int         CRITICAL_NEEDED  = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns  = 1.176;
  logic clk        = 1'b0;
  logic hclk       = 1'b0;
  logic rst_n      = 1'b0;
  logic hresetn    = 1'b0;
  logic core_ready = 1'b0;
  logic core_reset_n;
  logic hreset_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #HCLK_START_NS;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (hreset_n)
  );

  // ==========================================================================
  // Slaves
  // ==========================================================================

  logic [COUNTERS-1:0] count_event = '0;
  logic                ahb_hsel    = 1'b0;
  logic [3:0]          ahb_haddr   = '0;
  logic [1:0]          ahb_htrans  = '0;
  wire  [VARIANTS-1:0] hreadyout;
  wire  [VARIANTS-1:0] hresp;
  wire  [31:0]         hrdata [VARIANTS];
  wire  [VARIANTS-1:0] running_hclk;
  wire  [VARIANTS-1:0] request_clk;
  wire  [VARIANTS-1:0] acknowledge_hclk;

  // Each variant has a bus of its own, since their data phases end apart.
  // The master drives every address phase to all of them at one edge.
  for (genvar v = 0; v < VARIANTS; v++) begin : variant
    logic fetch_enable;
    logic nlp_enable;
    logic bpred_enable;
    logic flush_start;

    ahb_registers dut (
      .hclk           (hclk),
      .bus_reset_n    (hresetn),
      .hreset_n       (hreset_n),
      .clk            (clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (1'b0),
      .ahb_hsel       (ahb_hsel),
      .ahb_haddr      (ahb_haddr),
      .ahb_htrans     (ahb_htrans),
      .ahb_hwrite     (1'b0),
      .ahb_hwdata     (32'd0),
      .ahb_hready     (hreadyout[v]),
      .ahb_hreadyout  (hreadyout[v]),
      .ahb_hresp      (hresp[v]),
      .ahb_hrdata     (hrdata[v]),
      .core_ready     (core_ready),
      .fetch_enable   (fetch_enable),
      .nlp_enable     (nlp_enable),
      .bpred_enable   (bpred_enable),
      .flush_start    (flush_start),
      .flush_done     (1'b0),
      .count_block    (count_event[0]),
      .count_resteer  (count_event[1]),
      .count_redirect (count_event[2]),
      .count_miss     (count_event[3])
    );

    // Outputs of the bench's synchroniser models
    assign running_hclk[v]     = dut.u_core_running_sync.data_out;
    assign request_clk[v]      = dut.u_counter_request_sync.data_out;
    assign acknowledge_hclk[v] = dut.u_counter_acknowledge_sync.data_out;
  end

  // ==========================================================================
  // Counter model
  // ==========================================================================

  // The value of each counter before every clk edge, by edge number
  int          clk_cycle   = 0;
  int unsigned model_count [COUNTERS];
  int unsigned history     [COUNTERS][HISTORY];
  int          reset_edge  = 0;
  realtime     reset_time  = 0.0;

  always @(posedge clk) begin
    clk_cycle++;
    for (int index = 0; index < COUNTERS; index++) begin
      history[index][clk_cycle % HISTORY] = model_count[index];
      if (!core_reset_n) begin
        model_count[index] = 0;
      end else begin
        model_count[index] += 32'(count_event[index]);
      end
      count_event[index] <= clk_cycle % COUNTER_STRIDE[index] == 0;
    end
    if (!core_reset_n && reset_edge == 0) begin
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

  int                  hclk_cycle          = 0;
  logic [VARIANTS-1:0] request_before      = '0;
  logic [VARIANTS-1:0] running_before      = '0;
  logic [VARIANTS-1:0] acknowledge_before  = '0;
  int                  request_edge     [VARIANTS];
  int                  running_fall     [VARIANTS];
  int                  acknowledge_edge [VARIANTS];

  // clk edge at which the request toggle reached each core side
  always @(posedge clk) begin
    #SETTLE_NS;
    for (int v = 0; v < VARIANTS; v++) begin
      if (request_clk[v] !== request_before[v] && request_edge[v] < 0) begin
        request_edge[v] = clk_cycle;
      end
    end
    request_before = request_clk;
  end

  // hclk edges at which each bus side saw core_running fall and the
  // acknowledge toggle
  always @(posedge hclk) begin
    hclk_cycle++;
    #SETTLE_NS;
    for (int v = 0; v < VARIANTS; v++) begin
      if (running_hclk[v] === 1'b0 && running_before[v] === 1'b1 && running_fall[v] < 0) begin
        running_fall[v] = hclk_cycle;
      end
      if (acknowledge_hclk[v] !== acknowledge_before[v] && acknowledge_edge[v] < 0) begin
        acknowledge_edge[v] = hclk_cycle;
      end
    end
    running_before     = running_hclk;
    acknowledge_before = acknowledge_hclk;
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

  outcome_t            outcome [VARIANTS];
  logic [VARIANTS-1:0] in_phase    = '0;
  logic [VARIANTS-1:0] error_first = '0;

  always @(posedge hclk) begin
    for (int v = 0; v < VARIANTS; v++) begin
      if (in_phase[v] && hreadyout[v] === 1'b1) begin
        in_phase[v]          <= 1'b0;
        outcome[v].ended     = 1'b1;
        outcome[v].error     = hresp[v] !== 1'b0;
        outcome[v].two_cycle = error_first[v];
        outcome[v].unknown   = $isunknown(hresp[v]) || (hresp[v] === 1'b0 && $isunknown(hrdata[v]));
        outcome[v].data      = hrdata[v];
        outcome[v].end_edge  = clk_cycle;
        outcome[v].end_time  = $realtime;
      end
      if (in_phase[v]) begin
        error_first[v] <= hresp[v] === 1'b1 && hreadyout[v] === 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1] && hreadyout[v] === 1'b1) begin
        in_phase[v]    <= 1'b1;
        error_first[v] <= 1'b0;
        outcome[v]     = '{ended: 1'b0, error: 1'b0, two_cycle: 1'b0, unknown: 1'b0, data: '0, end_edge: -1,
                           end_time: 0.0};
      end
    end
  end

  // ==========================================================================
  // Bus and reset sequences
  // ==========================================================================

  int          failures          = 0;
  int          stalls            = 0;
  int          skew_misses       = 0;
  int          cuts              = 0;
  int          plain_reads       = 0;
  int          before_reset  [VARIANTS];
  int          taken_okay    [VARIANTS];
  int          taken_error   [VARIANTS];
  int          untaken_error [VARIANTS];
  int          critical      [VARIANTS];
  int          late_critical     = 0;
  int          request_lead  [VARIANTS][6];
  logic [31:0] last_value    [VARIANTS];
  string       case_name         = "power-on";

  // Every bad read is counted, and the first few are printed.
  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %s, in %s (%0.3f ns)", message, case_name, $realtime);
    end
  endfunction

  // The address phase of a read, taken at the next hclk edge by every slave
  task automatic start_read(logic [3:0] offset);
    @(posedge hclk);
    #SETTLE_NS;
    while (hreadyout !== '1) begin
      @(posedge hclk);
      #SETTLE_NS;
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = offset;
    for (int v = 0; v < VARIANTS; v++) begin
      request_edge[v]     = -1;
      acknowledge_edge[v] = -1;
    end
  endtask

  task automatic finish_read(output bit ended);
    int cycles;
    @(posedge hclk);
    #SETTLE_NS;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    cycles     = 0;
    while (in_phase !== '0 && cycles < PHASE_LIMIT) begin
      @(posedge hclk);
      #SETTLE_NS;
      cycles++;
    end
    ended = in_phase === '0;
  endtask

  task automatic wait_for_baseline();
    int cycles;
    cycles = 0;
    while (running_hclk !== '1 && cycles < WAIT_LIMIT) begin
      @(posedge hclk);
      cycles++;
    end
    repeat (4) @(posedge hclk);
    if (running_hclk !== '1) begin
      stalls++;
      $display("%0.3f ns: core_running not seen on the bus side after %0d cycles", $realtime,
               WAIT_LIMIT);
    end
  endtask

  // A read without reset must end OKAY with a value that the counter held
  // after its request reached the core side. The slow acknowledge crossing
  // must land one hclk edge after the others.
  task automatic plain_read(int counter);
    bit ended;

    start_read(OFFSET_COUNTER + 4'(counter));
    finish_read(ended);
    if (!ended) begin
      stalls++;
      fail($sformatf("read of %s did not end within %0d cycles", COUNTER_NAME[counter],
                     PHASE_LIMIT));
      return;
    end
    plain_reads++;
    for (int v = 0; v < VARIANTS; v++) begin
      if (outcome[v].unknown) begin
        fail($sformatf("read of %s ended with unknown bits on the response or the data in variant %s",
                       COUNTER_NAME[counter], VARIANT_NAME[v]));
      end else if (outcome[v].error) begin
        fail($sformatf("read of %s ended with ERROR in variant %s, with the core running",
                       COUNTER_NAME[counter], VARIANT_NAME[v]));
      end else if (request_edge[v] < 0) begin
        fail($sformatf("read of %s ended OKAY in variant %s, with no request to the core side",
                       COUNTER_NAME[counter], VARIANT_NAME[v]));
      end else if (!value_at_edges(counter, outcome[v].data, request_edge[v] + 1,
                                   outcome[v].end_edge)) begin
        fail($sformatf("read of %s ended OKAY with %08h in variant %s, a value that the counter did not hold from edge %0d to edge %0d",
                       COUNTER_NAME[counter], outcome[v].data, VARIANT_NAME[v],
                       request_edge[v] + 1, outcome[v].end_edge));
      end
      last_value[v] = outcome[v].data;
    end
    if (acknowledge_edge[0] < 0 || acknowledge_edge[ACKNOWLEDGE_SLOW] != acknowledge_edge[0] + 1
        || acknowledge_edge[RUNNING_SLOW] != acknowledge_edge[0]
        || acknowledge_edge[RUNNING_LATE] != acknowledge_edge[0]) begin
      skew_misses++;
      $display("%0.3f ns: the acknowledge reached the bus side at hclk edges %0d %0d %0d %0d",
               $realtime, acknowledge_edge[0], acknowledge_edge[1], acknowledge_edge[2],
               acknowledge_edge[3]);
    end
  endtask

  // The core reset falls cut_ns after the edge that takes the address phase
  // of a read. A read that ended before the fall must end OKAY as without
  // reset. A read whose request reached the core side at the first edge of
  // the reset or later was not taken and must end with ERROR. A read that
  // the core side took earlier may end with ERROR, since the core entered
  // reset during it, or OKAY with a value that the counter held from the edge
  // after its request arrived to the first edge of the reset.
  task automatic cut_read(int counter, real cut_ns);
    bit ended;

    for (int v = 0; v < VARIANTS; v++) begin
      running_fall[v] = -1;
    end
    reset_edge = 0;
    start_read(OFFSET_COUNTER + 4'(counter));
    fork
      begin
        #(cut_ns - SETTLE_NS + HCLK_PERIOD_NS);
        rst_n      = 1'b0;
        core_ready = 1'b0;
        reset_time = $realtime;
      end
      finish_read(ended);
    join
    if (!ended) begin
      stalls++;
      fail($sformatf("read of %s did not end within %0d cycles of the core reset",
                     COUNTER_NAME[counter], PHASE_LIMIT));
    end
    while (reset_edge == 0) begin
      @(posedge clk);
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #RELEASE_DELAY_NS;
    rst_n = 1'b1;
    repeat (READY_DELAY) @(posedge clk);
    core_ready = 1'b1;
    wait_for_baseline();
    cuts++;

    // The core_running level must reach the bus side one hclk edge late in
    // variant 1, and one or two edges late in variant 2.
    if (running_fall[0] < 0 || running_fall[RUNNING_SLOW] != running_fall[0] + 1
        || running_fall[RUNNING_LATE] < running_fall[0] + 1
        || running_fall[RUNNING_LATE] > running_fall[0] + 2
        || running_fall[ACKNOWLEDGE_SLOW] != running_fall[0]) begin
      skew_misses++;
      $display("%0.3f ns: core_running fell on the bus side at hclk edges %0d %0d %0d %0d",
               $realtime, running_fall[0], running_fall[1], running_fall[2], running_fall[3]);
    end

    for (int v = 0; v < VARIANTS; v++) begin
      if (!ended) begin
        break;
      end
      if (request_edge[v] < 0) begin
        request_lead[v][5]++;
      end else begin
        request_lead[v][2 + (request_edge[v] - reset_edge < -2 ? -2 :
                             request_edge[v] - reset_edge > 2 ? 2 :
                             request_edge[v] - reset_edge)]++;
      end
      if (outcome[v].unknown) begin
        fail($sformatf("read of %s ended with unknown bits on the response or the data in variant %s",
                       COUNTER_NAME[counter], VARIANT_NAME[v]));
        continue;
      end
      if (outcome[v].error && !outcome[v].two_cycle) begin
        fail($sformatf("read of %s ended with a one-cycle ERROR in variant %s",
                       COUNTER_NAME[counter], VARIANT_NAME[v]));
      end
      if (outcome[v].end_time < reset_time) begin
        before_reset[v]++;
        if (outcome[v].error) begin
          fail($sformatf("read of %s ended with ERROR in variant %s before the core reset",
                         COUNTER_NAME[counter], VARIANT_NAME[v]));
        end else if (request_edge[v] < 0
                     || !value_at_edges(counter, outcome[v].data, request_edge[v] + 1,
                                        outcome[v].end_edge)) begin
          fail($sformatf("read of %s ended OKAY with %08h in variant %s before the core reset, a value that the counter did not hold after its request",
                         COUNTER_NAME[counter], outcome[v].data, VARIANT_NAME[v]));
        end
      end else if (request_edge[v] >= 0 && request_edge[v] < reset_edge) begin
        if (outcome[v].error) begin
          taken_error[v]++;
        end else if (value_at_edges(counter, outcome[v].data, request_edge[v] + 1, reset_edge)) begin
          taken_okay[v]++;
        end else begin
          fail($sformatf("counter read of %s ended OKAY with %08h in variant %s, taken by the core side (request at edge %0d, reset at edge %0d) but a value that the counter did not hold from then%s",
                         COUNTER_NAME[counter], outcome[v].data, VARIANT_NAME[v],
                         request_edge[v], reset_edge,
                         outcome[v].data == last_value[v] ? ", the value of the read before" : ""));
        end
      end else begin
        if (request_edge[v] == reset_edge) begin
          critical[v]++;
          if (v == RUNNING_LATE && running_fall[v] == running_fall[0] + 2) begin
            late_critical++;
          end
        end
        if (outcome[v].error) begin
          untaken_error[v]++;
        end else begin
          fail($sformatf("counter read of %s ended OKAY with %08h in variant %s, not taken by the core side (request %s, reset at edge %0d)%s",
                         COUNTER_NAME[counter], outcome[v].data, VARIANT_NAME[v],
                         request_edge[v] < 0 ? "never sent"
                                             : $sformatf("at edge %0d", request_edge[v]),
                         reset_edge,
                         outcome[v].data == last_value[v] ? ", the value of the read before" : ""));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #RUN_LIMIT_NS;
    $display("not run: the cases did not end within %0.0f ns", RUN_LIMIT_NS);
    $display("CHECK counter_reset FAIL %0d 0", failures);
    $error("time limit reached");
    $finish;
  end

  initial begin
    bit  passed;
    real cut_ns;
    int  counter;

    repeat (START_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #RELEASE_DELAY_NS;
    hresetn = 1'b1;
    repeat (READY_DELAY) @(posedge clk);
    core_ready = 1'b1;
    wait_for_baseline();

    // Each case reads one counter without reset, so that its hold register
    // has a known value, and then cuts a read of the same counter.
    for (int step = 0; step < CUT_STEPS; step++) begin
      cut_ns    = CUT_FIRST_NS + CUT_STEP_NS * step;
      counter   = step % COUNTERS;
      case_name = $sformatf("case %0d, %s read, core reset %0.2f ns after its address phase",
                            step, COUNTER_NAME[counter], cut_ns);
      plain_read(counter);
      cut_read(counter, cut_ns);
    end

    $display("%0d reads without reset, %0d reads cut by a core reset %0.2f to %0.2f ns after the address phase",
             plain_reads, cuts, CUT_FIRST_NS, CUT_FIRST_NS + CUT_STEP_NS * (CUT_STEPS - 1));
    for (int v = 0; v < VARIANTS; v++) begin
      $display("variant %0d (%s): %0d ended before the reset, %0d taken and OKAY, %0d taken and ERROR, %0d not taken and ERROR",
               v, VARIANT_NAME[v], before_reset[v], taken_okay[v], taken_error[v],
               untaken_error[v]);
      $display("variant %0d: request edge against the first reset edge, 2 or more before %0d, 1 before %0d, at it %0d, 1 after %0d, 2 or more after %0d, no request %0d",
               v, request_lead[v][0], request_lead[v][1], request_lead[v][2], request_lead[v][3],
               request_lead[v][4], request_lead[v][5]);
    end
    $display("variant %0d: %0d requests at the reset edge with core_running two hclk edges late",
             RUNNING_LATE, late_critical);

    passed = failures == 0;
    for (int v = 0; v < VARIANTS; v++) begin
      if (critical[v] < CRITICAL_NEEDED) begin
        $display("not run: variant %s met the request at the reset edge %0d times, %0d needed",
                 VARIANT_NAME[v], critical[v], CRITICAL_NEEDED);
        passed = 1'b0;
      end
    end
    if (late_critical < CRITICAL_NEEDED) begin
      $display("not run: variant %s met the request at the reset edge with core_running two edges late %0d times, %0d needed",
               VARIANT_NAME[RUNNING_LATE], late_critical, CRITICAL_NEEDED);
      passed = 1'b0;
    end
    if (skew_misses != 0) begin
      $display("not run: the crossing skews were not as listed in %0d reads", skew_misses);
      passed = 1'b0;
    end
    if (stalls != 0) begin
      $display("not run: %0d waits timed out", stalls);
      passed = 1'b0;
    end
    $display("CHECK counter_reset %s %0d 0", passed ? "PASS" : "FAIL", failures);
    if (!passed) begin
      $error("a counter read cut off by a core reset ended wrongly, or the cases did not run");
    end
    $finish;
  end

endmodule
