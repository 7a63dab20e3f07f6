// ============================================================================
// ahb_reset_tb.sv
// FLUSH writes cut off by a fabric reset
// ============================================================================

`timescale 1ns / 1ps

module ahb_reset_tb;

  localparam real        CLK_PERIOD_NS    = 1.176;
  localparam real        HCLK_PERIOD_NS   = 2.000;
  localparam real        HCLK_START_NS    = 0.37;
  localparam real        RELEASE_DELAY_NS = 0.3;
  localparam real        SETTLE_NS        = 0.05;
  localparam int         OFFSETS          = 5;
  localparam real        CUT_OFFSET_NS [OFFSETS] = '{0.1, 0.5, 1.0, 1.5, 1.9};
  localparam int         KINDS            = 2;
  localparam int         START_CYCLES     = 10;
  localparam int         READY_DELAY      = 20;
  localparam int         RESET_CYCLES     = 4;
  localparam int         BASELINE_MARGIN  = 8;
  localparam int         FLUSH_LENGTH     = 3;
  localparam int         FLUSH_LIMIT      = 20;
  localparam int         WAIT_LIMIT       = 100;
  localparam real        RUN_LIMIT_NS     = 50000.0;
  localparam logic [3:0] OFFSET_FLUSH     = 4'h1;

  // The slave is placed once for each skew of the two clk crossings. The
  // plusarg +sync_extra_cycle gives variant 1 a slow fabric_running crossing
  // and variant 2 a slow flush_request crossing.
  localparam int         VARIANTS         = 3;
  localparam string      VARIANT_NAME [VARIANTS] = '{"even", "request first", "running first"};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic hclk       = 1'b0;
  logic rst_n      = 1'b0;
  logic hresetn    = 1'b0;
  logic core_ready = 1'b0;
  logic core_reset_n;
  logic hreset_n;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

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

  logic                ahb_hsel   = 1'b0;
  logic [3:0]          ahb_haddr  = '0;
  logic [1:0]          ahb_htrans = '0;
  logic                ahb_hwrite = 1'b0;
  logic [31:0]         ahb_hwdata = '0;
  logic                ahb_hready;
  wire  [VARIANTS-1:0] hreadyout;
  wire  [VARIANTS-1:0] flush_start;
  wire  [VARIANTS-1:0] running_clk;
  wire  [VARIANTS-1:0] flush_busy;
  wire  [VARIANTS-1:0] core_status;

  assign ahb_hready = hreadyout[0];

  for (genvar v = 0; v < VARIANTS; v++) begin : variant
    logic        hresp;
    logic [31:0] hrdata;
    logic        fetch_enable;
    logic        nlp_enable;
    logic        bpred_enable;
    logic        flush_done = 1'b0;
    int          flush_wait = 0;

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
      .ahb_hwrite     (ahb_hwrite),
      .ahb_hwdata     (ahb_hwdata),
      .ahb_hready     (ahb_hready),
      .ahb_hreadyout  (hreadyout[v]),
      .ahb_hresp      (hresp),
      .ahb_hrdata     (hrdata),
      .core_ready     (core_ready),
      .fetch_enable   (fetch_enable),
      .nlp_enable     (nlp_enable),
      .bpred_enable   (bpred_enable),
      .flush_start    (flush_start[v]),
      .flush_done     (flush_done),
      .count_block    (1'b0),
      .count_resteer  (1'b0),
      .count_redirect (1'b0),
      .count_miss     (1'b0)
    );

    // Flush ends a few cycles after it starts
    always @(posedge clk) begin
      flush_done <= flush_wait == 1;
      if (flush_start[v] === 1'b1) begin
        flush_wait <= FLUSH_LENGTH;
      end else if (flush_wait > 0) begin
        flush_wait <= flush_wait - 1;
      end
    end

    assign running_clk[v] = dut.fabric_running_clk;
    assign flush_busy[v]  = dut.flush_busy;
    assign core_status[v] = dut.core_running_hclk;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  bit                  watching         = 1'b0;
  int                  clk_cycle        = 0;
  int                  reset_flushes    = 0;
  int                  bus_mismatches   = 0;
  int                  flush_cycle   [VARIANTS];
  int                  running_cycle [VARIANTS];
  logic [VARIANTS-1:0] running_before   = '0;

  always @(posedge clk) begin
    clk_cycle++;
    for (int v = 0; v < VARIANTS; v++) begin
      if (flush_start[v] !== 1'b0) begin
        flush_cycle[v] = clk_cycle;
        if (watching) begin
          reset_flushes++;
          if (reset_flushes <= 10) begin
            $display("%0.3f ns: flush_start is %b in variant %s during a fabric reset",
                     $realtime, flush_start[v], VARIANT_NAME[v]);
          end
        end
      end
      if (running_clk[v] === 1'b1 && running_before[v] !== 1'b1) begin
        running_cycle[v] = clk_cycle;
      end
    end
    running_before = running_clk;
  end

  always @(posedge hclk) begin
    if (hreadyout !== {VARIANTS{hreadyout[0]}}) begin
      bus_mismatches++;
    end
  end

  // ==========================================================================
  // Bus and reset sequences
  // ==========================================================================

  int cuts          = 0;
  int flushes       = 0;
  int missed        = 0;
  int stalls        = 0;
  int skew_misses   = 0;
  int waited_cuts   = 0;

  // Returns SETTLE_NS after the edge that starts the last cycle of the data
  // phase, or after WAIT_LIMIT cycles of waiting.
  task automatic flush_write(output int wait_cycles);
    wait_cycles = 0;

    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= OFFSET_FLUSH;
    ahb_hwrite <= 1'b1;

    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'd1;

    #SETTLE_NS;
    while (ahb_hready !== 1'b1 && wait_cycles < WAIT_LIMIT) begin
      @(posedge hclk);
      #SETTLE_NS;
      wait_cycles++;
    end
  endtask

  task automatic fabric_release();
    repeat (RESET_CYCLES) @(posedge hclk);
    #RELEASE_DELAY_NS;
    hresetn = 1'b1;
  endtask

  // Both sides running and seen as running, and no flush open
  task automatic wait_for_baseline();
    int cycles;
    cycles = 0;

    while ((running_clk !== '1 || core_status !== '1 || flush_busy !== '0)
           && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    #SETTLE_NS;
    if (cycles == WAIT_LIMIT) begin
      stalls++;
      $display("%0.3f ns: no baseline after %0d cycles", $realtime, WAIT_LIMIT);
    end
  endtask

  // The slow fabric_running crossing must land one cycle after the even one
  task automatic check_running_skew();
    if (running_cycle[1] != running_cycle[0] + 1 || running_cycle[2] != running_cycle[0]) begin
      skew_misses++;
      $display("%0.3f ns: fabric_running crossed at cycles %0d %0d %0d", $realtime,
               running_cycle[0], running_cycle[1], running_cycle[2]);
    end
  endtask

  task automatic flush_alone();
    int wait_cycles;

    for (int v = 0; v < VARIANTS; v++) begin
      flush_cycle[v] = -1;
    end
    flush_write(wait_cycles);
    if (wait_cycles == WAIT_LIMIT) begin
      stalls++;
    end

    repeat (FLUSH_LIMIT) @(posedge clk);
    for (int v = 0; v < VARIANTS; v++) begin
      if (flush_cycle[v] < 0) begin
        missed++;
        $display("%0.3f ns: FLUSH write started no flush in variant %s", $realtime,
                 VARIANT_NAME[v]);
      end else begin
        flushes++;
      end
    end

    // The slow flush_request crossing must start its flush one cycle late
    if (flush_cycle[2] != flush_cycle[0] + 1 || flush_cycle[1] != flush_cycle[0]) begin
      skew_misses++;
      $display("%0.3f ns: flushes started at cycles %0d %0d %0d", $realtime,
               flush_cycle[0], flush_cycle[1], flush_cycle[2]);
    end
    wait_for_baseline();
  endtask

  // The write data is left as it was in the reset, as a master's data
  // register without reset would hold it. A data word of 0 would hide the race.
  task automatic cut_write(real offset_ns, bit waited);
    int wait_cycles;

    if (waited) begin
      hresetn = 1'b0;
      fabric_release();
    end
    flush_write(wait_cycles);
    if (wait_cycles == WAIT_LIMIT) begin
      stalls++;
      $display("%0.3f ns: data phase of the FLUSH write did not end", $realtime);
      return;
    end
    if (waited && wait_cycles > 0) begin
      waited_cuts++;
    end

    #(offset_ns - SETTLE_NS);
    hresetn  = 1'b0;
    watching = 1'b1;
    fabric_release();
    wait_for_baseline();
    check_running_skew();
    repeat (BASELINE_MARGIN) @(posedge clk);
    watching = 1'b0;
    cuts++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #RUN_LIMIT_NS;
    $display("not run: the cases did not end within %0.0f ns", RUN_LIMIT_NS);
    $display("CHECK ahb_reset FAIL %0d 0", reset_flushes);
    $error("time limit reached");
    $finish;
  end

  initial begin
    bit passed;

    repeat (START_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #RELEASE_DELAY_NS;
    hresetn = 1'b1;
    repeat (READY_DELAY) @(posedge clk);
    core_ready = 1'b1;
    wait_for_baseline();
    check_running_skew();

    // A write without a wait state, and one that waits for the release
    // window after a reset. Each is preceded by one or two flushes, so the
    // request level before the cut is 1 or 0.
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        repeat (1 + offset % 2) begin
          flush_alone();
        end
        cut_write(CUT_OFFSET_NS[offset], kind == 1);
      end
    end

    $display("%0d FLUSH writes cut by the fabric reset at %0d offsets, in %0d crossing skews",
             cuts, OFFSETS, VARIANTS);
    $display("%0d of them with wait states after a release", waited_cuts);
    $display("%0d flushes started by writes without reset, %0d missed", flushes, missed);
    $display("%0d flushes started during a fabric reset", reset_flushes);

    passed = reset_flushes == 0;
    if (cuts != KINDS * OFFSETS || waited_cuts != OFFSETS || missed != 0 || flushes == 0) begin
      $display("not run: %0d of %0d cut writes ran, %0d of %0d waited, %0d flushes missed",
               cuts, KINDS * OFFSETS, waited_cuts, OFFSETS, missed);
      passed = 1'b0;
    end
    if (skew_misses != 0) begin
      $display("not run: the crossing skews were not as listed in %0d cases", skew_misses);
      passed = 1'b0;
    end
    if (stalls != 0 || bus_mismatches != 0) begin
      $display("not run: %0d waits timed out and the variants' ready outputs differed at %0d edges",
               stalls, bus_mismatches);
      passed = 1'b0;
    end
    $display("CHECK ahb_reset %s %0d 0", passed ? "PASS" : "FAIL", reset_flushes);
    if (!passed) begin
      $error("a flush started during a fabric reset, or the cases did not run");
    end
    $finish;
  end

endmodule
