// ============================================================================
// ifu_tb.sv
// Self-checking testbench of the fetch unit
// ============================================================================

`timescale 1ns / 1ps

module ifu_tb;

  import fetch_model::*;
  import bench_context::*;
  import program_builder::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real HCLK_PERIOD_NS = 2.000;

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         hresetn = 1'b1;
  real          period_ns = 1.176;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic         dec_valid;
  logic         dec_ready;
  logic [33:0]  dec_pc;
  logic [7:0]   dec_slot_valid;
  logic [255:0] dec_instr;
  logic [4:0]   dec_ftq_id;
  logic         dec_pred_taken;
  logic [2:0]   dec_pred_slot;
  logic [36:0]  dec_pred_target;
  logic         dec_page_fault;
  logic         dec_access_fault;

  logic         bru_redirect_valid;
  logic         bru_redirect_ready;
  logic [36:0]  bru_redirect_pc;
  logic [4:0]   bru_redirect_ftq_id;
  logic [2:0]   bru_redirect_slot;
  logic         bru_redirect_taken;
  logic         bru_redirect_call;
  logic         bru_redirect_ret;
  logic         redirect_timed;
  logic         bru_update_valid;
  logic         bru_update_ready;
  logic [7:0]   bru_update_cond_mask;
  logic [7:0]   bru_update_taken_mask;
  logic         bru_update_exit_valid;
  logic [2:0]   bru_update_exit_slot;
  logic [1:0]   bru_update_exit_kind;
  logic [36:0]  bru_update_target;

  logic         itlb_req_valid;
  logic         itlb_req_ready;
  logic [26:0]  itlb_req_vpn;
  logic         itlb_resp_valid;
  logic [27:0]  itlb_resp_ppn;
  logic         itlb_resp_fault;

  logic         rfl_req_valid;
  logic         rfl_req_ready;
  logic [33:0]  rfl_req_paddr;
  logic         rfl_beat_valid;
  logic         rfl_beat_ready;
  logic [255:0] rfl_beat_data;
  logic         rfl_beat_error;

  logic         ahb_hsel;
  logic [3:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;

  // ==========================================================================
  // Design and neighbours
  // ==========================================================================

  ifu dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .dec_valid             (dec_valid),
    .dec_ready             (dec_ready),
    .dec_pc                (dec_pc),
    .dec_slot_valid        (dec_slot_valid),
    .dec_instr             (dec_instr),
    .dec_ftq_id            (dec_ftq_id),
    .dec_pred_taken        (dec_pred_taken),
    .dec_pred_slot         (dec_pred_slot),
    .dec_pred_target       (dec_pred_target),
    .dec_page_fault        (dec_page_fault),
    .dec_access_fault      (dec_access_fault),
    .bru_redirect_valid    (bru_redirect_valid),
    .bru_redirect_ready    (bru_redirect_ready),
    .bru_redirect_pc       (bru_redirect_pc),
    .bru_redirect_ftq_id   (bru_redirect_ftq_id),
    .bru_redirect_slot     (bru_redirect_slot),
    .bru_redirect_taken    (bru_redirect_taken),
    .bru_redirect_call     (bru_redirect_call),
    .bru_redirect_ret      (bru_redirect_ret),
    .bru_update_valid      (bru_update_valid),
    .bru_update_ready      (bru_update_ready),
    .bru_update_cond_mask  (bru_update_cond_mask),
    .bru_update_taken_mask (bru_update_taken_mask),
    .bru_update_exit_valid (bru_update_exit_valid),
    .bru_update_exit_slot  (bru_update_exit_slot),
    .bru_update_exit_kind  (bru_update_exit_kind),
    .bru_update_target     (bru_update_target),
    .itlb_req_valid        (itlb_req_valid),
    .itlb_req_ready        (itlb_req_ready),
    .itlb_req_vpn          (itlb_req_vpn),
    .itlb_resp_valid       (itlb_resp_valid),
    .itlb_resp_ppn         (itlb_resp_ppn),
    .itlb_resp_fault       (itlb_resp_fault),
    .rfl_req_valid         (rfl_req_valid),
    .rfl_req_ready         (rfl_req_ready),
    .rfl_req_paddr         (rfl_req_paddr),
    .rfl_beat_valid        (rfl_beat_valid),
    .rfl_beat_ready        (rfl_beat_ready),
    .rfl_beat_data         (rfl_beat_data),
    .rfl_beat_error        (rfl_beat_error),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata)
  );

  decode_agent u_decode (
    .clk       (clk),
    .rst_n     (rst_n),
    .dec_ready (dec_ready)
  );

  branch_agent u_branch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .dec_valid             (dec_valid),
    .dec_ready             (dec_ready),
    .dec_pc                (dec_pc),
    .dec_slot_valid        (dec_slot_valid),
    .dec_instr             (dec_instr),
    .dec_ftq_id            (dec_ftq_id),
    .dec_pred_taken        (dec_pred_taken),
    .dec_pred_slot         (dec_pred_slot),
    .dec_pred_target       (dec_pred_target),
    .dec_page_fault        (dec_page_fault),
    .dec_access_fault      (dec_access_fault),
    .bru_redirect_valid    (bru_redirect_valid),
    .bru_redirect_ready    (bru_redirect_ready),
    .bru_redirect_pc       (bru_redirect_pc),
    .bru_redirect_ftq_id   (bru_redirect_ftq_id),
    .bru_redirect_slot     (bru_redirect_slot),
    .bru_redirect_taken    (bru_redirect_taken),
    .bru_redirect_call     (bru_redirect_call),
    .bru_redirect_ret      (bru_redirect_ret),
    .redirect_timed        (redirect_timed),
    .bru_update_valid      (bru_update_valid),
    .bru_update_ready      (bru_update_ready),
    .bru_update_cond_mask  (bru_update_cond_mask),
    .bru_update_taken_mask (bru_update_taken_mask),
    .bru_update_exit_valid (bru_update_exit_valid),
    .bru_update_exit_slot  (bru_update_exit_slot),
    .bru_update_exit_kind  (bru_update_exit_kind),
    .bru_update_target     (bru_update_target)
  );

  itlb_agent u_itlb (
    .clk             (clk),
    .rst_n           (rst_n),
    .itlb_req_valid  (itlb_req_valid),
    .itlb_req_ready  (itlb_req_ready),
    .itlb_req_vpn    (itlb_req_vpn),
    .itlb_resp_valid (itlb_resp_valid),
    .itlb_resp_ppn   (itlb_resp_ppn),
    .itlb_resp_fault (itlb_resp_fault)
  );

  refill_agent u_refill (
    .clk            (clk),
    .rst_n          (rst_n),
    .rfl_req_valid  (rfl_req_valid),
    .rfl_req_ready  (rfl_req_ready),
    .rfl_req_paddr  (rfl_req_paddr),
    .rfl_beat_valid (rfl_beat_valid),
    .rfl_beat_ready (rfl_beat_ready),
    .rfl_beat_data  (rfl_beat_data),
    .rfl_beat_error (rfl_beat_error)
  );

  ahb_master u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ahb_hsel   (ahb_hsel),
    .ahb_haddr  (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hresp  (bus_hresp),
    .ahb_hrdata (bus_hrdata)
  );

  redirect_latency_checker u_latency (
    .clk                (clk),
    .rst_n              (rst_n),
    .bru_redirect_valid (bru_redirect_valid),
    .bru_redirect_ready (bru_redirect_ready),
    .bru_redirect_pc    (bru_redirect_pc),
    .redirect_timed     (redirect_timed),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_pc             (dec_pc),
    .dec_slot_valid     (dec_slot_valid),
    .itlb_req_valid     (itlb_req_valid),
    .itlb_req_ready     (itlb_req_ready),
    .itlb_req_vpn       (itlb_req_vpn)
  );

  // ==========================================================================
  // Shared AHB-Lite bus
  // ==========================================================================

  // The slave that took the last address phase owns the data phase and
  // drives the bus ready, response and read data. Any other address phase
  // goes to a default slave that ends every data phase at once with OKAY.
  logic block_owns_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      block_owns_phase <= 1'b0;
    else if (ahb_hready)
      block_owns_phase <= ahb_hsel;
  end

  assign ahb_hready = block_owns_phase ? ahb_hreadyout : 1'b1;
  assign bus_hresp  = block_owns_phase ? ahb_hresp : 1'b0;
  assign bus_hrdata = block_owns_phase ? ahb_hrdata : 32'd0;

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench.period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Counting on the falling edge gives every agent the same cycle number at
  // the rising edge.
  always @(negedge clk)
    bench.cycle++;

  longint unsigned hclk_cycles = 0;

  always @(posedge hclk)
    hclk_cycles++;

  // ==========================================================================
  // Outputs inside the resets
  // ==========================================================================

  bit              reset_checks       = 1'b0;
  longint unsigned core_release_cycle = 0;
  bit              core_released      = 1'b0;

  function automatic void check_core_quiet(string when);
    if (dec_valid !== 1'b0 || bru_redirect_ready !== 1'b0 || bru_update_ready !== 1'b0
        || itlb_req_valid !== 1'b0 || rfl_req_valid !== 1'b0 || rfl_beat_ready !== 1'b0)
      bench.fail($sformatf({"core valid or ready not 0 %s (dec_valid %b, redirect_ready %b, ",
                            "update_ready %b, itlb_req_valid %b, rfl_req_valid %b, ",
                            "rfl_beat_ready %b)"},
                           when, dec_valid, bru_redirect_ready, bru_update_ready,
                           itlb_req_valid, rfl_req_valid, rfl_beat_ready));
  endfunction

  // A slave in reset is ready with OKAY, so that a data phase cut by the
  // reset ends at once.
  function automatic void check_fabric_quiet(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bench.fail($sformatf("hreadyout %b hresp %b %s, 1 and 0 expected", ahb_hreadyout,
                           ahb_hresp, when));
  endfunction

  always @(negedge rst_n) begin
    core_released = 1'b0;
    if (reset_checks) begin
      #0.001;
      check_core_quiet("just after the fall of rst_n");
    end
  end

  always @(posedge rst_n) begin
    core_released      = 1'b1;
    core_release_cycle = bench.cycle;
  end

  always @(posedge clk) begin
    if (!rst_n && reset_checks)
      check_core_quiet("at an edge inside the core reset");
    if (rst_n && core_released && bench.cycle < core_release_cycle + 255) begin
      if (bru_update_ready !== 1'b0 || rfl_beat_ready !== 1'b0 || bru_redirect_ready !== 1'b0)
        bench.fail("core port ready before the initialisation sweep ended");
    end
  end

  always @(negedge hresetn) begin
    if (reset_checks) begin
      #0.001;
      check_fabric_quiet("just after the fall of hresetn");
    end
  end

  always @(posedge hclk) begin
    if (!hresetn && reset_checks)
      check_fabric_quiet("at an hclk edge inside the fabric reset");
  end

  // ==========================================================================
  // Measurement windows
  // ==========================================================================

  int              window_request      = 0;
  int              window_edges        = 0;
  longint unsigned window_instructions = 0;
  longint unsigned window_activity     = 0;
  real             window_start_ns     = 0.0;
  real             window_end_ns       = 0.0;
  bit              window_done         = 1'b0;

  always @(posedge clk) begin
    if (window_edges > 0) begin
      window_edges--;
      if (dec_valid && dec_ready)
        window_instructions += $countones(dec_slot_valid);
      if (window_edges == 0) begin
        window_end_ns = $realtime;
        window_done   = 1'b1;
      end
    end else if (window_request > 0) begin
      window_edges        = window_request;
      window_request      = 0;
      window_instructions = 0;
      window_activity     = bench.activity_cycle;
      window_start_ns     = $realtime;
      window_done         = 1'b0;
    end
  end

  task automatic measure(int edges);
    window_done    = 1'b0;
    window_request = edges;
    while (!window_done)
      @(posedge clk);
  endtask

  // Full eight-slot blocks taken in a row from chosen block addresses.
  block_t          run_blocks [$];
  int              full_run    = 0;
  int              longest_run = 0;

  function automatic bit in_run_blocks(block_t block);
    foreach (run_blocks[index])
      if (run_blocks[index] == block)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (dec_valid && dec_ready && dec_slot_valid == 8'hFF && in_run_blocks(dec_pc)) begin
      full_run++;
      if (full_run > longest_run)
        longest_run = full_run;
    end else begin
      full_run = 0;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  program_builder  builder;
  longint unsigned cycle_limit = 0;
  string           test        = "workload";
  string           part        = "workload";
  longint unsigned part_start  = 0;
  int              seed        = 1;

  function automatic string run_label();
    return part == test ? test : {test, ", part ", part};
  endfunction

  always @(posedge clk)
    if (cycle_limit != 0 && bench.cycle > part_start + cycle_limit)
      bench.fail($sformatf("watchdog: run %s still going after %0d cycles, %0d instructions",
                           run_label(), cycle_limit, bench.instructions));

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  task automatic wait_instructions(longint unsigned count);
    longint unsigned target;
    target = bench.instructions + count;
    while (bench.instructions < target)
      @(posedge clk);
  endtask

  task automatic wait_path_active();
    while (!bench.path_active)
      @(posedge clk);
  endtask

  task automatic wait_refill(line_t line);
    while (!(bench.refill_outstanding && bench.outstanding_line == line))
      @(posedge clk);
  endtask

  task automatic wait_beats(int count);
    while (bench.refill_outstanding && bench.beats_taken < count)
      @(posedge clk);
  endtask

  task automatic wait_no_refill(int cycles);
    longint unsigned requests;
    int              quiet;
    quiet = 0;
    while (quiet < cycles) begin
      requests = bench.miss_requests;
      @(posedge clk);
      quiet = (bench.miss_requests == requests && !bench.refill_outstanding) ? quiet + 1 : 0;
    end
  endtask

  task automatic inject(pc_t pc, bit timed = 1'b0);
    bench.inject_pc      = pc;
    bench.inject_timed   = timed;
    bench.inject_pending = 1'b1;
    while (bench.inject_pending || bench.redirect_waiting)
      @(posedge clk);
  endtask

  task automatic quiesce();
    bench.decode_stall = 1'b1;
    while (bench.cycle < bench.activity_cycle + 60 || bench.redirect_waiting
           || bench.refill_outstanding || rfl_req_valid)
      @(posedge clk);
  endtask

  task automatic power_on();
    bench.start_pc = builder.start_pc;
    if (builder.error != "" || bench.image.error != "")
      bench.fail({builder.error, bench.image.error});
    #0.2;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    fabric_release();
    wait_cycles(3);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_path_active();
  endtask

  // AHB-Lite releases its reset a hold time after a rising edge of hclk.
  task automatic fabric_release();
    @(posedge hclk);
    #AHB_HOLD_NS;
    hresetn = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * 0.55);
    bench.hold_valids_in_reset = 1'b0;
    bench.clear_counts();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic register_read(bit [5:0] offset, output bit [31:0] data);
    int response;
    u_ahb.transfer(1'b0, offset, '0, data, response);
    if (response != AHB_OKAY)
      bench.fail($sformatf("read of register %02h ended with response %0d", offset, response));
  endtask

  task automatic register_write(bit [5:0] offset, bit [31:0] data);
    bit [31:0] ignored;
    int        response;
    u_ahb.transfer(1'b1, offset, data, ignored, response);
    if (response != AHB_OKAY)
      bench.fail($sformatf("write of register %02h ended with response %0d", offset, response));
  endtask

  task automatic register_expect(bit [5:0] offset, bit [31:0] expected);
    bit [31:0] data;
    register_read(offset, data);
    if (data !== expected)
      bench.fail($sformatf("register %02h reads %08h, expected %08h", offset, data, expected));
  endtask

  task automatic register_expect_error(bit write, bit [5:0] offset);
    bit [31:0] data;
    int        response;
    u_ahb.transfer(write, offset, 32'h1, data, response);
    if (response != AHB_ERROR)
      bench.fail($sformatf("%s of register %02h ended with response %0d, expected ERROR",
                           write ? "write" : "read", offset, response));
  endtask

  // Counters are compared only while no port moves, because a read returns
  // the value at the moment that the core side takes the request.
  task automatic check_counters();
    quiesce();
    register_expect(REGISTER_BLOCKS, 32'(bench.blocks_taken));
    register_expect(REGISTER_REDIRECT, 32'(bench.redirects_taken));
    register_expect(REGISTER_MISSES, 32'(bench.miss_requests));
    bench.decode_stall = 1'b0;
  endtask

  task automatic flush(output longint unsigned busy_cycles);
    bit [31:0]       data;
    longint unsigned start;
    start = bench.cycle;
    register_write(REGISTER_FLUSH, 32'h1);
    register_read(REGISTER_FLUSH, data);
    if (data !== 32'h1)
      bench.fail($sformatf("FLUSH reads %08h just after a flush was written", data));
    do begin
      register_read(REGISTER_FLUSH, data);
    end while (data[0] && bench.cycle < start + 2000);
    busy_cycles = bench.cycle - start;
    if (data !== 32'h0)
      bench.fail($sformatf("FLUSH still reads %08h %0d cycles after the write", data,
                           busy_cycles));
  endtask

  function automatic void expect_requests_since(line_t lines [$], int unsigned earlier [$],
                                                string what);
    foreach (lines[index])
      if (!bench.line_requests.exists(lines[index])
          || bench.line_requests[lines[index]] <= earlier[index])
        bench.fail($sformatf("line %09h not refilled %s", lines[index], what));
  endfunction

  function automatic void snapshot(line_t lines [$], ref int unsigned earlier [$]);
    earlier = {};
    foreach (lines[index])
      earlier.push_back(bench.line_requests.exists(lines[index])
                       ? bench.line_requests[lines[index]] : 0);
  endfunction

  // ==========================================================================
  // Throughput workload
  // ==========================================================================

  task automatic run_workload();
    real ipc;
    builder.build_workload(64);
    bench.commit_delay_min  = 2;
    bench.commit_delay_max  = 4;
    bench.resolve_delay_min = 1;
    bench.resolve_delay_max = 2;
    bench.beat_latency_min  = 6;
    bench.beat_latency_max  = 10;
    cycle_limit = 30000;
    power_on();

    // Training
    wait_instructions(64 * 8 * 16);

    // Full load
    measure(640);
    ipc = real'(window_instructions) / 640.0;
    $display("FIGURE instructions_per_ns %0.4f", ipc / period_ns);
    $display("FIGURE load_start_ns %0.3f", window_start_ns);
    $display("FIGURE load_end_ns %0.3f", window_end_ns);
    if (ipc < 6.8 * 1.176)
      bench.fail($sformatf("%0.4f instructions a cycle in the steady window, 8 needed for 6.8 G/s",
                           ipc));

    // Idle
    bench.decode_stall   = 1'b1;
    bench.progress_watch = 1'b0;
    wait_cycles(40);
    if (!dec_valid)
      bench.fail("decode stalled but no block offered");
    measure(320);
    $display("FIGURE idle_start_ns %0.3f", window_start_ns);
    $display("FIGURE idle_end_ns %0.3f", window_end_ns);
    if (bench.activity_cycle != window_activity)
      bench.fail("a port moved while decode was stalled with full queues");
  endtask

  // ==========================================================================
  // Redirect latency, back-to-back and out-of-order redirects
  // ==========================================================================

  function automatic pc_t loop_target();
    int index;
    index = bench.random.below(builder.loop_entries.size());
    return pc_offset(builder.loop_entries[index],
                     bench.random.range(0, builder.loop_exits[index][2:0]
                                           - builder.loop_entries[index][2:0]));
  endfunction

  task automatic run_redirect();
    builder.build_loop(12, 1'b1, 1'b0);
    bench.commit_delay_min  = 2;
    bench.commit_delay_max  = 8;
    bench.resolve_delay_min = 2;
    bench.resolve_delay_max = 6;
    cycle_limit = 30000;
    power_on();
    wait_instructions(12 * 4 * 20);

    // Timed redirects into the trained loop
    for (int index = 0; index < 40; index++) begin
      wait_cycles(bench.random.range(25, 45));
      inject(loop_target(), 1'b1);
      wait_cycles(10);
    end
    if (bench.timed_redirects < 30)
      bench.fail($sformatf("only %0d redirects were timed", bench.timed_redirects));

    // Younger redirects first
    bench.out_of_order_percent = 100;
    for (int index = 0; index < 40; index++) begin
      wait_cycles(bench.random.range(5, 25));
      inject(loop_target());
    end
    bench.out_of_order_percent = 50;
    bench.decode_ready.set(70, 3);
    for (int index = 0; index < 40; index++) begin
      wait_cycles(bench.random.range(0, 20));
      inject(loop_target());
    end
    bench.decode_ready.set(100);
    wait_instructions(500);
    if (bench.younger_redirects < 30 || bench.back_to_back_redirects < 10)
      bench.fail($sformatf("%0d younger and %0d back-to-back redirects", bench.younger_redirects,
                           bench.back_to_back_redirects));
  endtask

  // ==========================================================================
  // Random programs
  // ==========================================================================

  task automatic run_random();
    bit [31:0] control;
    builder.build_random(6, 28, 0, 1'b1);
    foreach (bench.image.pages[vpn])
      bench.image.pages[vpn].walk = !bench.image.pages[vpn].demand;
    bench.warm_hits_min = 40;
    bench.warm_hits_max = 160;
    bench.decode_ready.set(75, 4);
    bench.itlb_ready.set(90, 3);
    bench.refill_ready.set(80, 3);
    bench.beat_latency_min     = 4;
    bench.beat_latency_max     = 20;
    bench.commit_delay_min     = 1;
    bench.commit_delay_max     = 14;
    bench.resolve_delay_min    = 1;
    bench.resolve_delay_max    = 6;
    bench.out_of_order_percent = 30;
    cycle_limit = 40000;
    power_on();
    fork
      begin
        wait_instructions(2500);
        bench.decode_ready.set(100);
        wait_instructions(2500);
        bench.decode_ready.set(50, 6);
        wait_instructions(1500);
      end
      begin
        wait_hclk(400);
        repeat (12) begin
          control = {29'd0, 2'(bench.random.next()), 1'b1};
          register_write(REGISTER_CTRL, control);
          wait_hclk(bench.random.range(40, 300));
        end
        register_write(REGISTER_CTRL, 32'h7);
      end
    join
    check_counters();
    if (bench.mispredictions == 0 || bench.page_faults == 0 || bench.walks == 0)
      bench.fail($sformatf("%0d mispredictions, %0d page faults and %0d walks",
                           bench.mispredictions, bench.page_faults, bench.walks));
  endtask

  // ==========================================================================
  // Predictor training loops
  // ==========================================================================

  task automatic run_loops();
    longint unsigned mispredictions;
    longint unsigned update_waits;
    builder.build_training_loops(120, 120, 260, 100, 40);
    bench.commit_delay_min  = 1;
    bench.commit_delay_max  = 3;
    bench.resolve_delay_min = 1;
    bench.resolve_delay_max = 2;
    cycle_limit = 30000;
    power_on();

    // Alternating two-block loop, then five blocks with two branches each
    foreach (builder.wide[index])
      run_blocks.push_back(block_of(builder.wide[index]));
    longest_run = 0;
    while (bench.current_pc != builder.labels["tight"])
      @(posedge clk);
    if (longest_run < 400)
      bench.fail($sformatf("longest run of full blocks in the two-branch loop is %0d, 400 needed",
                           longest_run));

    // One block with two branches
    run_blocks  = {block_of(builder.labels["tight"])};
    longest_run = 0;
    while (bench.current_pc != builder.labels["tight_end"])
      @(posedge clk);
    if (longest_run < 200)
      bench.fail($sformatf("longest run of full blocks in the one-block loop is %0d, 200 needed",
                           longest_run));

    // Two blocks whose counters sit in the lower macro
    // Each pass runs 11 instructions. After 20 passes every counter of the
    // loop has saturated, so the next 60 passes need no counter write.
    while (bench.current_pc != builder.labels["lower_macro"])
      @(posedge clk);
    wait_instructions(11 * 20);
    mispredictions = bench.mispredictions;
    update_waits   = bench.update_wait_cycles;
    wait_instructions(11 * 60);
    if (bench.mispredictions != mispredictions)
      bench.fail($sformatf("%0d mispredictions in the trained loop of the lower counter macro",
                           bench.mispredictions - mispredictions));
    if (bench.update_wait_cycles != update_waits)
      bench.fail($sformatf("updates waited %0d cycles in a loop whose counters have saturated",
                           bench.update_wait_cycles - update_waits));

    // Four blocks of one set, leaving by indirect jumps
    run_blocks = {};
    foreach (builder.ring[index])
      run_blocks.push_back(block_of(builder.ring[index]));
    foreach (builder.ring_steps[index])
      run_blocks.push_back(block_of(builder.ring_steps[index]));
    longest_run = 0;
    while (bench.current_pc != builder.labels["ring_exit"])
      @(posedge clk);
    if (longest_run < 300)
      bench.fail($sformatf("longest run of full blocks in the indirect ring is %0d, 300 needed",
                           longest_run));
    wait_instructions(1000);
  endtask

  // ==========================================================================
  // Misses and refills
  // ==========================================================================

  task automatic run_miss();
    int    victim_set;
    int    mover;
    int    mover_set;
    line_t line;
    builder.build_loop(6, 1'b0, 1'b0);

    // Loop block whose predecessor has VA[12] at 0, with three occupants and
    // five entrants of its set
    for (int index = 4; index >= 0; index--)
      if (!builder.loop_entries[index][10])
        mover = index + 1;
    mover_set = int'(builder.loop_entries[mover][10:4]);
    for (int index = 0; index < 3; index++)
      void'(builder.add_spoke($sformatf("occupant%0d", index), mover_set));
    for (int index = 0; index < 5; index++)
      void'(builder.add_spoke($sformatf("entrant%0d", index), mover_set));
    void'(builder.add_spoke("crossed_high", 64 + bench.random.below(64), 1));
    void'(builder.add_spoke("crossed_low", bench.random.below(64), 1));
    void'(builder.add_spoke("before_beat0"));
    void'(builder.add_spoke("between_beats"));
    victim_set = builder.free_set();
    builder.add_spoke_chain("victim", 4, victim_set);
    void'(builder.add_spoke("newcomer", victim_set));
    void'(builder.add_spoke("error_beat0"));
    void'(builder.add_spoke("error_beat1"));
    void'(builder.add_spoke("refused", -1, -1, 1'b1));
    bench.beat_latency_min = 4;
    bench.beat_latency_max = 8;
    cycle_limit = 30000;
    power_on();
    wait_instructions(6 * 8 * 10);

    // Pages whose VA[12] differs from PA[12]
    foreach (builder.labels[name])
      if (name.substr(0, 6) == "crossed")
        bench.single_request[bench.image.line_of(builder.labels[name])] = 1'b1;
    repeat (3) begin
      inject(builder.labels["crossed_high"]);
      wait_cycles(60);
      inject(builder.labels["crossed_low"]);
      wait_cycles(60);
    end

    // Redirect between the request and beat 0, then the line again
    bench.progress_watch = 1'b0;
    line = bench.image.line_of(builder.labels["before_beat0"]);
    bench.single_request[line] = 1'b1;
    bench.beat_credit = 0;
    inject(builder.labels["before_beat0"]);
    wait_refill(line);
    wait_cycles(5);
    inject(builder.start_pc);
    wait_cycles(30);
    bench.beat_credit = 1;
    wait_beats(1);
    wait_cycles(10);
    bench.beat_credit = 1;
    wait_no_refill(5);
    bench.beat_credit = -1;
    wait_cycles(20);
    inject(builder.labels["before_beat0"]);
    wait_cycles(60);

    // Redirect between the beats, then the line while beat 1 waits
    line = bench.image.line_of(builder.labels["between_beats"]);
    bench.single_request[line] = 1'b1;
    bench.beat_credit = 0;
    inject(builder.labels["between_beats"]);
    wait_refill(line);
    bench.beat_credit = 1;
    wait_beats(1);
    inject(builder.start_pc);
    wait_cycles(20);
    inject(builder.labels["between_beats"]);
    wait_cycles(20);
    bench.beat_credit = -1;
    wait_cycles(80);

    // Redirect into the victim line between the beats
    repeat (2) begin
      inject(builder.labels["victim0"]);
      wait_cycles(80);
    end
    line = bench.image.line_of(builder.labels["newcomer"]);
    bench.beat_credit = 0;
    inject(builder.labels["newcomer"]);
    wait_refill(line);
    bench.beat_credit = 1;
    wait_beats(1);
    inject(builder.labels["victim0"]);
    wait_cycles(30);
    bench.beat_credit = -1;
    wait_cycles(120);
    inject(builder.labels["newcomer"]);
    wait_cycles(60);
    bench.progress_watch = 1'b1;

    // Refill errors and a refused page
    bench.error_beat[bench.image.line_of(builder.labels["error_beat0"])] = 0;
    inject(builder.labels["error_beat0"]);
    wait_cycles(120);
    bench.error_beat[bench.image.line_of(builder.labels["error_beat1"])] = 1;
    inject(pc_offset(builder.labels["error_beat1"], 3));
    wait_cycles(120);
    inject(pc_offset(builder.labels["refused"], 5));
    wait_cycles(120);
    if (bench.access_faults != 2 || bench.page_faults != 1)
      bench.fail($sformatf("%0d access faults and %0d page faults seen, 2 and 1 expected",
                           bench.access_faults, bench.page_faults));
    wait_instructions(400);

    // Round-robin victims and a loop line that moves to another way
    // The loop line of the set came first and holds way 0, and the occupants
    // take ways 1 to 3. Each entrant then replaces a line, one of them the
    // loop line, which comes back at once into another way. Every redirect
    // names the last loop block, so that only its NLP entry is trained away.
    bench.inject_after       = block_of(builder.loop_entries[5]);
    bench.inject_after_valid = 1'b1;
    for (int index = 0; index < 3; index++) begin
      inject(builder.labels[$sformatf("occupant%0d", index)]);
      wait_cycles(60);
    end
    for (int index = 0; index < 5; index++) begin
      inject(builder.labels[$sformatf("entrant%0d", index)]);
      wait_cycles(80);
      if (index > 0)
        expect_untouched(builder.labels[$sformatf("entrant%0d", index - 1)]);
    end
    bench.inject_after_valid = 1'b0;

    // The predecessor of the moved line has learnt its new way
    wait_instructions(6 * 8 * 4);
    run_blocks = {};
    foreach (builder.loop_entries[index])
      run_blocks.push_back(block_of(builder.loop_entries[index]));
    longest_run = 0;
    wait_instructions(6 * 8 * 12);
    if (longest_run < 6 * 10)
      bench.fail($sformatf("longest run of full loop blocks after a line moved is %0d, 60 needed",
                           longest_run));
  endtask

  // A refill into a set evicts one line, and the round robin moves on, so
  // the line refilled just before is still there, with its NLP entries as
  // trained. After a redirect into it, its second block leaves by the jump to
  // the loop, and the loop block follows in the next cycle with no miss.
  task automatic expect_untouched(pc_t entry);
    line_t           line;
    int unsigned     requests;
    longint unsigned start;
    block_t          exit_block;
    line       = bench.image.line_of(entry);
    requests   = bench.line_requests[line];
    exit_block = block_of(entry) + 34'd1;
    inject(entry);
    start = bench.cycle;
    while (!(dec_valid && dec_ready && dec_pc == exit_block) && bench.cycle < start + 200)
      @(posedge clk);
    if (bench.line_requests[line] != requests)
      bench.fail($sformatf("line %09h evicted by the next refill into its set", line));
    @(posedge clk);
    if (!(dec_valid && dec_ready && dec_pc == block_of(builder.start_pc)))
      bench.fail($sformatf("loop block did not follow line %09h at once after a refill in its set",
                           line));
    wait_cycles(60);
  endtask

  // ==========================================================================
  // I-TLB walks and ready patterns
  // ==========================================================================

  task automatic run_tlb();
    builder.build_random(5, 20, 100, 1'b1);
    foreach (bench.image.pages[vpn])
      bench.image.pages[vpn].walk = !bench.image.pages[vpn].demand;
    bench.itlb_ready.set(75, 5);
    bench.walk_latency_min = 3;
    bench.walk_latency_max = 25;
    bench.warm_hits_min    = 8;
    bench.warm_hits_max    = 40;
    bench.decode_ready.set(85, 3);
    cycle_limit = 40000;
    power_on();
    wait_instructions(2000);
    bench.itlb_ready.set(50, 2);
    wait_instructions(1000);
    bench.itlb_ready.set(95, 2);
    bench.walk_latency_min = 2;
    bench.walk_latency_max = 6;
    bench.warm_hits_min    = 2;
    bench.warm_hits_max    = 6;
    wait_instructions(1500);
    if (bench.walks < 20 || bench.page_faults == 0)
      bench.fail($sformatf("%0d walks and %0d page faults", bench.walks, bench.page_faults));
  endtask

  // ==========================================================================
  // Calls in blocks whose way moved or missed
  // ==========================================================================

  task automatic run_calls();
    line_t line;
    builder.build_calls();
    bench.strict_predictions = 1'b1;
    bench.beat_latency_min   = 4;
    bench.beat_latency_max   = 10;
    cycle_limit = 30000;
    power_on();
    line = bench.image.line_of(builder.labels["call_block"]);
    wait_instructions(6000);
    bench.note($sformatf("call block refilled %0d times", bench.line_requests[line]));
    if (bench.line_requests[line] < 3)
      bench.fail("the call block never left the cache, so no way moved under a call");
  endtask

  // ==========================================================================
  // Long branchless run
  // ==========================================================================

  task automatic run_branchless();
    builder.build_branchless(48);
    bench.commit_delay_min = 40;
    bench.commit_delay_max = 60;
    bench.decode_ready.set(80, 3);
    cycle_limit = 30000;
    power_on();
    wait_instructions(48 * 8 * 4);
    bench.commit_delay_min = 25;
    bench.commit_delay_max = 25;
    bench.decode_ready.set(100);
    wait_instructions(48 * 8 * 4);
  endtask

  // ==========================================================================
  // Redirects while walks are owed
  // ==========================================================================

  // Each redirect goes to another page a few cycles after a walk request,
  // so its own answer comes after the answer owed to the flushed block. The
  // rivals share a set with the first loop line and keep moving it between
  // ways. Their pages always hit, so that a redirect to a rival reaches its
  // refill before the next walk, and every other page walks for about 40
  // cycles once its few warm hits are spent.
  task automatic run_walks();
    pc_t             targets [$];
    pc_t             target;
    vpn_t            walked;
    longint unsigned walks;
    int              rival;
    line_t           mover_line;
    builder.build_loop(6, 1'b1, 1'b0);
    mover_line = builder.loop_lines[0];
    for (int index = 0; index < 4; index++)
      targets.push_back(builder.add_spoke($sformatf("rival%0d", index),
                                          int'(builder.loop_entries[0][10:4])));
    for (int index = 0; index < 4; index++)
      targets.push_back(builder.add_spoke($sformatf("far%0d", index)));
    foreach (builder.loop_entries[index])
      targets.push_back(builder.loop_entries[index]);
    foreach (bench.image.pages[vpn])
      bench.image.pages[vpn].walk = 1'b1;
    for (int index = 0; index < 4; index++)
      bench.image.pages[vpn_of(targets[index])].walk = 1'b0;
    bench.walk_latency_min  = 35;
    bench.walk_latency_max  = 45;
    bench.warm_hits_min     = 2;
    bench.warm_hits_max     = 8;
    bench.resolve_delay_min = 1;
    bench.resolve_delay_max = 2;
    bench.beat_latency_min  = 4;
    bench.beat_latency_max  = 10;

    // Bad input
    void'($value$plusargs("walk_latency=%d", bench.fixed_walk_latency));

    cycle_limit = 40000;
    power_on();
    wait_instructions(6 * 8 * 4);

    rival = 0;
    repeat (60) begin
      walks = bench.walks;
      while (bench.walks == walks)
        @(posedge clk);
      walked = bench.walk_records[$].vpn;
      wait_cycles(bench.random.range(0, 5));
      // Rivals in turn keep the round robin evicting the loop line
      if (bench.random.below(3) != 0 && vpn_of(targets[rival % 4]) != walked) begin
        target = targets[rival % 4];
        rival++;
      end else begin
        do
          target = targets[bench.random.below(targets.size())];
        while (vpn_of(target) == walked);
      end
      inject(pc_offset(target, bench.random.below(4)));
    end
    wait_instructions(400);
    bench.note($sformatf("%0d redirects met an owed walk, loop line refilled %0d times",
                         bench.redirects_in_walks, bench.line_requests[mover_line]));
    if (bench.redirects_in_walks < 20)
      bench.fail($sformatf("%0d redirects to another page met an owed walk, 20 needed",
                           bench.redirects_in_walks));
    if (bench.line_requests[mover_line] < 5)
      bench.fail($sformatf("loop line %09h refilled %0d times, so it seldom moved", mover_line,
                           bench.line_requests[mover_line]));
  endtask

  // ==========================================================================
  // Traps to handlers
  // ==========================================================================

  // Refused pages and failing refills trap at their entry slot, and
  // interrupts stop path blocks before a random slot. Every trap goes to a
  // handler that returns to the loop, and the entry that it names still gets
  // its update.
  task automatic run_traps();
    string name;
    int    needed;
    builder.build_loop(6, 1'b1, 1'b1);
    for (int index = 0; index < 2; index++)
      bench.trap_handlers.push_back(builder.add_spoke($sformatf("handler%0d", index)));
    for (int index = 0; index < 3; index++) begin
      void'(builder.add_spoke($sformatf("refused%0d", index), -1, -1, 1'b1));
      void'(builder.add_spoke($sformatf("broken%0d", index)));
    end
    bench.interrupt_percent = 4;
    void'($value$plusargs("interrupt_percent=%d", bench.interrupt_percent));

    // Bad input
    bench.drop_trap_updates = $test$plusargs("drop_trap_updates");

    bench.decode_ready.set(85, 3);
    bench.commit_delay_min  = 2;
    bench.commit_delay_max  = 30;
    cycle_limit = 40000;
    power_on();
    wait_instructions(6 * 6 * 4);

    for (int index = 0; index < 40; index++) begin
      wait_cycles(bench.random.range(20, 60));
      if (index % 2 == 0) begin
        name = $sformatf("refused%0d", bench.random.below(3));
      end else begin
        name = $sformatf("broken%0d", bench.random.below(3));
        bench.error_beat[bench.image.line_of(builder.labels[name])] = bench.random.below(2);
      end
      inject(pc_offset(builder.labels[name], bench.random.below(8)));
    end
    wait_instructions(400);
    bench.note($sformatf("%0d page fault traps, %0d access fault traps, %0d interrupts",
                         bench.page_fault_traps, bench.access_fault_traps, bench.interrupts));

    // More traps than twice the depth, so that entries left allocated by
    // traps would fill the queue well before the part ends.
    needed = 40;
    if (2 * bench.ftq_depth + 1 > needed)
      needed = 2 * bench.ftq_depth + 1;
    if (bench.page_fault_traps < 10 || bench.access_fault_traps < 10 || bench.interrupts < 10
        || bench.page_fault_traps + bench.access_fault_traps + bench.interrupts < longint'(needed))
      bench.fail($sformatf("%0d page fault traps, %0d access fault traps and %0d interrupts, %s",
                           bench.page_fault_traps, bench.access_fault_traps, bench.interrupts,
                           $sformatf("%0d in all and 10 of each needed", needed)));
    check_counters();
  endtask

  // ==========================================================================
  // Redirects taken with the update of their entry
  // ==========================================================================

  // Every misprediction and trap of this part sends its redirect with the
  // update of the entry that it names, so both are taken at one edge. The
  // loop's branches mispredict, and interrupts stop 4% of the path blocks
  // and half of those that take the last entry. A fifth of the redirects
  // first wait for a full queue and a decode stall, and a third of the others
  // follow a redirect for a younger entry at the edge before. The first
  // visit to a jump spoke mispredicts its jump, and the update taken with
  // that redirect writes the BTB, so the two later visits must predict it.
  // Core resets then fall just after pairs.
  task automatic run_same_edge();
    pc_t spokes [$];
    pc_t refused;
    builder.build_loop(6, 1'b1, 1'b1);
    for (int index = 0; index < 2; index++)
      bench.trap_handlers.push_back(builder.add_spoke($sformatf("handler%0d", index)));
    for (int index = 0; index < 16; index++)
      spokes.push_back(builder.add_jump_spoke($sformatf("jump%0d", index)));
    for (int index = 0; index < 2; index++)
      void'(builder.add_spoke($sformatf("refused%0d", index), -1, -1, 1'b1));
    bench.same_edge                   = 1'b1;
    bench.interrupt_percent           = 4;
    bench.wrap_interrupt_percent      = 50;
    bench.full_queue_percent          = 20;
    bench.younger_before_pair_percent = 33;
    bench.decode_ready.set(85, 3);
    bench.commit_delay_min            = 2;
    bench.commit_delay_max            = 12;

    // Bad inputs
    void'($value$plusargs("full_queue_percent=%d", bench.full_queue_percent));
    void'($value$plusargs("younger_before_pair_percent=%d", bench.younger_before_pair_percent));

    cycle_limit = 40000;
    power_on();
    wait_instructions(6 * 6 * 4);

    for (int visit = 0; visit < 3; visit++) begin
      for (int index = 0; index < 16; index++) begin
        wait_cycles(bench.random.range(40, 80));
        inject(spokes[index]);
        if (index % 4 == 3) begin
          wait_cycles(bench.random.range(20, 50));
          refused = builder.labels[$sformatf("refused%0d", bench.random.below(2))];
          inject(pc_offset(refused, bench.random.below(8)));
        end
      end
    end

    // Core resets after pairs, the first four after full-queue waits
    reset_checks = 1'b1;
    for (int round = 0; round < 12; round++) begin
      bench.full_queue_percent = round < 4 ? 100 : 0;
      reset_after_pair(round % 2, round < 4);
    end

    // No redirect waits for a full queue when the counters are read.
    bench.full_queue_percent = 0;
    wait_instructions(400);
    bench.same_edge = 1'b0;
    check_same_edge();
    check_counters();
  endtask

  // The reset falls in the cycle after the pair, when its restore is still
  // owed, or with extra_edges at 1 in the cycle after that restore. With
  // full_queue set, it waits for a pair with every entry held and decode
  // stalled. The ports are then checked as in the core reset run.
  task automatic reset_after_pair(int extra_edges, bit full_queue);
    longint unsigned start;
    bit              pair;
    bit              full;
    do begin
      @(negedge clk);
      pair = u_branch.redirect_with_update && bru_redirect_valid && bru_redirect_ready
             && bru_update_valid && bru_update_ready;
      full = u_branch.held_ids.size() == u_branch.ftq_depth && !dec_ready;
    end while (!(pair && (full || !full_queue)));
    repeat (extra_edges)
      @(posedge clk);
    bench.hold_valids_in_reset = 1'b1;
    core_reset(4);
    bench.full_queue_percent = 0;
    wait_path_active();

    // The first fetch misses on the start line
    start = bench.cycle;
    while (bench.miss_requests == 0 && bench.cycle < start + 100)
      @(posedge clk);
    if (bench.miss_requests == 0 || bench.first_line != bench.image.line_of(builder.start_pc))
      bench.fail($sformatf("first miss after the core reset for line %09h, start line %09h",
                           bench.first_line, bench.image.line_of(builder.start_pc)));

    // The depth is learnt again before the counters are read
    start = bench.cycle;
    while (u_branch.ftq_depth == 0 && bench.cycle < start + 3000)
      @(posedge clk);
    if (u_branch.ftq_depth == 0)
      bench.fail("FTQ depth not learnt within 3000 cycles of a core reset after a pair");
    check_counters();
  endtask

  // A core reset is counted when rst_n falls between the edge of a pair and
  // that of its restore, or in the cycle after the restore.
  always @(negedge rst_n) begin
    if (bench.same_edge_cycle != 0 && bench.cycle == bench.same_edge_cycle)
      bench.same_edge_resets++;
    if (bench.same_edge_cycle != 0 && bench.cycle == bench.same_edge_cycle + 1)
      bench.same_edge_late_resets++;
  end

  // Each format is one literal, as in summarize().
  function automatic string same_edge_counts();
    string pairs;
    string kinds;
    string cases;
    string resets;
    pairs = $sformatf("%0d redirects with the update of their entry at one edge",
                      bench.same_edge_traps + bench.same_edge_mispredictions);
    kinds = $sformatf("%0d traps and %0d mispredictions, %0d with younger entries held",
                      bench.same_edge_traps, bench.same_edge_mispredictions,
                      bench.same_edge_younger);
    cases = $sformatf("%0d of the last entry, %0d in a full queue with decode stalled, %0d %s",
                      bench.same_edge_wraps, bench.same_edge_full, bench.same_edge_waited,
                      "after update ready was low");
    resets = $sformatf("%0d after a younger redirect, %0d core resets before the restore %s %0d %s",
                       bench.same_edge_after_younger, bench.same_edge_resets, "and",
                       bench.same_edge_late_resets, "after it");
    return $sformatf("%s, %s, %s, %s", pairs, kinds, cases, resets);
  endfunction

  // No minimum is above a third of the fewest seen at depths 12, 21 and 24,
  // and half of the 32 later visits to a jump spoke must be checked.
  function automatic void check_same_edge();
    bench.note($sformatf("%0d jumps predicted after %s", bench.trained_jumps,
                         "the update at their redirect's edge wrote the BTB"));
    if (bench.same_edge_traps < 15 || bench.same_edge_mispredictions < 25
        || bench.same_edge_younger < 30 || bench.same_edge_wraps < 5 || bench.same_edge_full < 5
        || bench.same_edge_waited < 3 || bench.same_edge_after_younger < 7
        || bench.same_edge_resets < 2 || bench.same_edge_late_resets < 2)
      bench.fail($sformatf("%s, needed %s %s", same_edge_counts(),
                           "15 traps, 25 mispredictions, 30 with younger entries",
                           "and 5, 5, 3, 7, 2 and 2 of the others"));
    if (bench.trained_jumps < 16)
      bench.fail($sformatf("%0d jumps checked after the update at their redirect's edge, 16 needed",
                           bench.trained_jumps));
  endfunction

  // ==========================================================================
  // Refill writes during a decode stall
  // ==========================================================================

  // Beat 0 of a line is written and beat 1 held. A redirect then runs the
  // stream through a line of the same set in another way into the loop, and
  // decode stalls until the queues are full. Beat 1 and the tag write land
  // during the stall, at a different point of it on each refill.
  task automatic run_refill_stall();
    int              set;
    int              stall;
    int              beat_delay;
    line_t           line;
    pc_t             resident;
    pc_t             incoming;
    builder.build_loop(6, 1'b1, 1'b0);
    for (int index = 0; index < 8; index++) begin
      set = builder.free_set();
      void'(builder.add_spoke($sformatf("resident%0d", index), set));
      void'(builder.add_spoke($sformatf("incoming%0d", index), set));
    end
    bench.beat_latency_min = 4;
    bench.beat_latency_max = 8;

    // Bad input
    void'($value$plusargs("beat_gap=%d", bench.beat_gap_max));

    cycle_limit = 40000;
    power_on();
    wait_instructions(6 * 8 * 10);

    for (int index = 0; index < 8; index++) begin
      resident = builder.labels[$sformatf("resident%0d", index)];
      incoming = builder.labels[$sformatf("incoming%0d", index)];
      inject(resident);
      wait_cycles(60);

      // Beat 0 written, beat 1 held
      bench.progress_watch       = 1'b0;
      line                       = bench.image.line_of(incoming);
      bench.single_request[line] = 1'b1;
      bench.beat_credit          = 0;
      inject(incoming);
      wait_refill(line);
      bench.beat_credit = 1;
      wait_beats(1);
      wait_cycles(bench.random.range(0, 4));

      // Through the other way of the set, then a stall with beat 1 inside
      inject(resident);
      wait_cycles(bench.random.range(0, 8));
      stall      = 20 + 6 * index;
      beat_delay = bench.random.range(0, 12);
      bench.decode_stall = 1'b1;
      wait_cycles(beat_delay);
      bench.beat_credit = 1;
      wait_cycles(stall - beat_delay - 6);
      if (bench.refill_outstanding)
        bench.fail($sformatf("beat 1 of line %09h not taken within %0d cycles of a stall", line,
                             stall - 6));
      wait_cycles(6);
      bench.decode_stall = 1'b0;
      bench.beat_credit  = -1;
      wait_cycles(60);
      bench.progress_watch = 1'b1;

      // The line refilled during the stall hits
      inject(incoming);
      wait_cycles(60);
    end
    wait_instructions(400);
  endtask

  // ==========================================================================
  // Registers, enables, flush and counters
  // ==========================================================================

  // Without the backing predictor the always-taken branch and the indirect
  // jump of the loop are mispredicted on every pass, and nothing else is.
  task automatic expect_unpredicted();
    longint unsigned mispredictions;
    int unsigned     executions;
    wait_instructions(100);
    mispredictions = bench.mispredictions;
    executions     = bench.path.executed(builder.loop_exits[1])
                     + bench.path.executed(builder.loop_exits[2]);
    wait_instructions(600);
    executions = bench.path.executed(builder.loop_exits[1])
                 + bench.path.executed(builder.loop_exits[2]) - executions;
    if (bench.mispredictions - mispredictions != executions)
      bench.fail($sformatf("%0d mispredictions for %0d unpredicted transfers with bpred_en at 0",
                           bench.mispredictions - mispredictions, executions));
  endtask

  task automatic run_ahb();
    bit [31:0]       data;
    bit [31:0]       second;
    int              response;
    int              second_response;
    longint unsigned blocks;
    longint unsigned busy_cycles;
    bit [31:0]       earlier;
    line_t           hub [$];
    line_t           chain [$];
    int unsigned     counts [$];
    line_t           line;
    int              partner_set;
    longint unsigned mispredictions;
    builder.build_loop(6, 1'b1, 1'b0, 1'b1);
    partner_set = builder.free_set();
    builder.add_spoke_chain("partner", 3, partner_set);
    void'(builder.add_spoke("missing", partner_set));
    cycle_limit = 40000;
    power_on();
    wait_instructions(6 * 6 * 10);

    // Register map
    register_expect(REGISTER_CTRL, 32'h7);
    register_expect(REGISTER_STATUS, 32'h1);
    register_write(REGISTER_CTRL, 32'hFFFF_FFFF);
    register_expect(REGISTER_CTRL, 32'h7);
    register_write(REGISTER_STATUS, 32'h0);
    register_expect(REGISTER_STATUS, 32'h1);
    register_write(6'h0C, 32'hFFFF_FFFF);
    register_expect(6'h0C, 32'h0);
    register_write(6'h24, 32'hFFFF_FFFF);
    register_expect(6'h24, 32'h0);
    register_expect(6'h3C, 32'h0);
    u_ahb.transfer_pair(1'b1, REGISTER_CTRL, 32'h3, 1'b0, REGISTER_CTRL, 32'h0, data, response,
                        second, second_response);
    if (response != AHB_OKAY || second_response != AHB_OKAY || second !== 32'h3)
      bench.fail($sformatf("read after write in one pipeline gave %08h", second));
    register_write(REGISTER_CTRL, 32'h7);

    // Counters and read-only writes
    check_counters();
    register_write(REGISTER_BLOCKS, 32'h0);
    register_write(REGISTER_MISSES, 32'h0);
    check_counters();

    // fetch_en
    bench.progress_watch = 1'b0;
    register_write(REGISTER_CTRL, 32'h6);
    blocks = bench.blocks_taken;
    wait_cycles(40);
    if (bench.blocks_taken > blocks + 10)
      bench.fail($sformatf("%0d blocks taken after fetch_en went to 0",
                           bench.blocks_taken - blocks));
    blocks = bench.blocks_taken;
    wait_cycles(200);
    if (bench.blocks_taken != blocks)
      bench.fail("blocks still delivered 40 cycles after fetch_en went to 0");
    register_write(REGISTER_CTRL, 32'h7);
    wait_cycles(40);
    if (bench.blocks_taken == blocks)
      bench.fail("no block within 40 cycles of fetch_en going back to 1");
    bench.progress_watch = 1'b1;

    // nlp_en and bpred_en
    // With the next-line predictor off, every block of the loop leaves by a
    // taken transfer that the sequential guess misses, so each delivered block
    // is resteered once. Both quiet points hold a full queue of such blocks.
    quiesce();
    register_write(REGISTER_CTRL, 32'h5);
    wait_cycles(20);
    register_read(REGISTER_RESTEERS, earlier);
    blocks             = bench.blocks_taken;
    mispredictions     = bench.mispredictions;
    bench.decode_stall = 1'b0;
    wait_instructions(600);
    quiesce();
    register_read(REGISTER_RESTEERS, data);
    if (data - earlier != 32'(bench.blocks_taken - blocks))
      bench.fail($sformatf("%0d resteers for %0d blocks with nlp_en at 0", data - earlier,
                           bench.blocks_taken - blocks));
    bench.decode_stall = 1'b0;
    if (bench.mispredictions != mispredictions)
      bench.fail("mispredictions with nlp_en at 0");
    register_write(REGISTER_CTRL, 32'h3);
    expect_unpredicted();
    register_write(REGISTER_CTRL, 32'h1);
    expect_unpredicted();
    register_write(REGISTER_CTRL, 32'h7);
    wait_instructions(600);
    register_read(REGISTER_RESTEERS, earlier);
    mispredictions = bench.mispredictions;
    wait_instructions(600);
    register_read(REGISTER_RESTEERS, data);
    if (data != earlier || bench.mispredictions != mispredictions)
      bench.fail($sformatf("%0d resteers and %0d mispredictions in a trained loop",
                           data - earlier, bench.mispredictions - mispredictions));

    // Flush
    foreach (builder.loop_lines[index])
      hub.push_back(builder.loop_lines[index]);
    wait_no_refill(50);
    snapshot(hub, counts);
    flush(busy_cycles);
    wait_instructions(6 * 6 * 3);
    expect_requests_since(hub, counts, "after a flush");
    if (busy_cycles > 400)
      bench.fail($sformatf("flush busy for %0d cycles", busy_cycles));

    // A second flush written while one runs is ignored
    wait_no_refill(50);
    register_write(REGISTER_FLUSH, 32'h1);
    flush(busy_cycles);
    if (busy_cycles > 400)
      bench.fail($sformatf("two flush writes kept FLUSH busy for %0d cycles", busy_cycles));
    wait_instructions(400);

    // Flush while a miss is outstanding, then both ways of the set
    for (int index = 0; index < 3; index++)
      chain.push_back(bench.image.line_of(builder.labels[$sformatf("partner%0d", index)]));
    repeat (2) begin
      inject(builder.labels["partner0"]);
      wait_cycles(80);
    end
    bench.progress_watch = 1'b0;
    line = bench.image.line_of(builder.labels["missing"]);
    chain.push_back(line);
    snapshot(chain, counts);
    bench.beat_credit = 0;
    inject(builder.labels["missing"]);
    wait_refill(line);
    wait_cycles(10);
    foreach (chain[index])
      bench.image.rewrite_line(chain[index], 1);
    register_write(REGISTER_FLUSH, 32'h1);
    busy_cycles = bench.cycle;
    do
      register_read(REGISTER_FLUSH, data);
    while (data[0] && bench.cycle < busy_cycles + 1000);
    if (data[0])
      bench.fail("flush not finished 1000 cycles after its write while a refill waited");
    bench.beat_credit = -1;
    wait_cycles(100);
    if (bench.line_requests[line] != counts[3] + 2)
      bench.fail($sformatf("line %09h refilled %0d times around the flush, twice expected", line,
                           bench.line_requests[line] - counts[3]));
    inject(builder.labels["partner0"]);
    wait_cycles(150);
    counts[3] = 0;
    expect_requests_since(chain, counts, "after a flush during a miss");
    bench.progress_watch = 1'b1;
    wait_instructions(400);
    check_counters();
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic run_core_reset();
    bit [31:0]       data;
    int              response;
    longint unsigned busy_cycles;
    longint unsigned walks;
    longint unsigned start;
    line_t           cold_line;
    builder.build_loop(6, 1'b1, 1'b0);
    void'(builder.add_spoke("cold"));
    void'(builder.add_spoke("walked"));
    bench.image.pages[vpn_of(builder.labels["walked"])].walk = 1'b1;
    bench.walk_latency_min   = 60;
    bench.walk_latency_max   = 80;

    // Bad inputs
    bench.keep_line_in_reset = $test$plusargs("keep_line_in_reset");
    void'($value$plusargs("walk_latency=%d", bench.fixed_walk_latency));
    cycle_limit = 30000;
    power_on();
    reset_checks = 1'b1;
    wait_instructions(6 * 6 * 10);

    // One flush leaves the toggle at 1
    flush(busy_cycles);
    wait_instructions(400);
    register_write(REGISTER_CTRL, 32'h5);

    // Reset in mid-traffic, with a refill and a counter read in flight
    bench.decode_ready.set(70, 3);
    bench.commit_delay_min = 5;
    bench.commit_delay_max = 20;
    bench.progress_watch   = 1'b0;
    bench.beat_credit      = 0;
    cold_line              = bench.image.line_of(builder.labels["cold"]);
    inject(builder.labels["cold"]);
    wait_refill(cold_line);

    // A redirect while the line waits for its beats leaves a walk owed
    walks = bench.walks;
    inject(builder.labels["walked"]);
    start = bench.cycle;
    while (bench.walks == walks && bench.cycle < start + 100)
      @(posedge clk);
    if (bench.walks == walks)
      bench.fail("no walk within 100 cycles of a redirect made while a line was outstanding");
    bench.hold_valids_in_reset = 1'b1;
    fork
      begin
        u_ahb.transfer(1'b0, REGISTER_BLOCKS, '0, data, response);
        if (response != AHB_ERROR)
          bench.fail($sformatf("counter read across the core reset ended with response %0d",
                               response));
      end
      begin
        while (!u_ahb.in_data_phase)
          @(posedge hclk);
        #0.43;
        if (!bench.refill_outstanding || bench.beats_taken != 0
            || bench.walk_records.size() == 0 || bench.walk_records[$].due <= bench.cycle)
          bench.fail("core reset did not meet both a line waiting for its beats and an owed walk");
        rst_n = 1'b0;
      end
    join
    bench.beat_credit  = -1;
    bench.decode_stall = 1'b1;
    register_expect(REGISTER_STATUS, 32'h0);
    register_expect(REGISTER_CTRL, 32'h5);
    register_expect_error(1'b1, REGISTER_FLUSH);
    register_expect_error(1'b0, REGISTER_MISSES);
    wait_cycles(10);
    #(period_ns * 0.55);
    bench.hold_valids_in_reset = 1'b0;
    bench.clear_counts();
    if ($test$plusargs("first_redirect_to_cold"))
      bench.start_pc = builder.labels["cold"];
    rst_n = 1'b1;

    // First cycles after the reset
    register_expect_error(1'b0, REGISTER_REDIRECT);
    register_expect(REGISTER_STATUS, 32'h0);
    do
      register_read(REGISTER_STATUS, data);
    while (data != 32'h1);
    register_expect(REGISTER_BLOCKS, 32'h0);
    register_expect(REGISTER_FLUSH, 32'h0);
    register_expect(REGISTER_CTRL, 32'h5);
    bench.decode_stall = 1'b0;
    bench.decode_ready.set(100);
    bench.commit_delay_min = 1;
    bench.commit_delay_max = 6;
    bench.progress_watch   = 1'b1;
    wait_path_active();

    // The first fetch misses on its own line, whose words reach decode
    start = bench.cycle;
    while (bench.miss_requests == 0 && bench.cycle < start + 100)
      @(posedge clk);
    if (bench.miss_requests == 0 || bench.first_line != bench.image.line_of(builder.start_pc)
        || bench.first_line == cold_line)
      bench.fail($sformatf("first miss after the core reset for line %09h, start line %09h",
                           bench.first_line, bench.image.line_of(builder.start_pc)));
    wait_instructions(8);

    // No flush follows the reset, so each line of the loop is refilled once
    wait_instructions(6 * 6 * 30);
    foreach (builder.loop_lines[index])
      if (!bench.line_requests.exists(builder.loop_lines[index])
          || bench.line_requests[builder.loop_lines[index]] != 1)
        bench.fail($sformatf("line %09h not refilled exactly once after the core reset",
                             builder.loop_lines[index]));
    check_counters();

    // A reset inside the initialisation sweep
    core_reset(4);
    wait_cycles(100);
    core_reset(4);
    wait_path_active();
    wait_instructions(6 * 6 * 10);
    register_write(REGISTER_CTRL, 32'h7);
    check_counters();
  endtask

  // ==========================================================================
  // Fabric reset alone
  // ==========================================================================

  task automatic run_fabric_reset();
    bit [31:0]       data;
    int              response;
    longint unsigned busy_cycles;
    longint unsigned blocks;
    longint unsigned fall_cycle;
    longint unsigned release_hclk;
    line_t           hub [$];
    int unsigned     counts [$];
    builder.build_loop(6, 1'b1, 1'b0);
    cycle_limit = 30000;
    power_on();
    reset_checks = 1'b1;
    wait_instructions(6 * 6 * 10);
    foreach (builder.loop_lines[index])
      hub.push_back(builder.loop_lines[index]);

    // One flush leaves the toggle at 1
    flush(busy_cycles);
    wait_instructions(400);
    wait_no_refill(100);

    // Reset with fetch stopped and a counter read in flight
    snapshot(hub, counts);
    bench.progress_watch = 1'b0;
    register_write(REGISTER_CTRL, 32'h6);
    wait_cycles(60);
    blocks = bench.blocks_taken;
    fork
      begin
        u_ahb.transfer(1'b0, REGISTER_BLOCKS, '0, data, response);
        if (response != AHB_ABORTED)
          bench.fail($sformatf("counter read across the fabric reset ended with response %0d",
                               response));
      end
      begin
        while (!u_ahb.in_data_phase)
          @(posedge hclk);
        #0.61;
        hresetn = 1'b0;
      end
    join
    fall_cycle = bench.cycle;
    while (bench.blocks_taken == blocks && bench.cycle < fall_cycle + 40)
      @(posedge clk);
    if (bench.blocks_taken == blocks)
      bench.fail("fetch did not restart within 40 cycles of the fabric reset");
    bench.progress_watch = 1'b1;
    wait_hclk(10);
    fabric_release();
    release_hclk = hclk_cycles;
    register_expect(REGISTER_CTRL, 32'h7);
    if (hclk_cycles > release_hclk + 8)
      bench.fail($sformatf("first access after the fabric reset took %0d hclk cycles",
                           hclk_cycles - release_hclk));

    // No flush follows the reset
    register_expect(REGISTER_FLUSH, 32'h0);
    wait_instructions(6 * 6 * 20);
    foreach (hub[index])
      if (bench.line_requests[hub[index]] != counts[index])
        bench.fail($sformatf("line %09h refilled again after the fabric reset", hub[index]));
    check_counters();

    // Flush and enables after the reset
    snapshot(hub, counts);
    flush(busy_cycles);
    wait_instructions(6 * 6 * 3);
    expect_requests_since(hub, counts, "after a flush that followed the fabric reset");
    register_write(REGISTER_CTRL, 32'h1);
    wait_hclk(3);
    #0.29;
    hresetn = 1'b0;
    wait_hclk(4);
    fabric_release();
    register_write(REGISTER_CTRL, 32'h3);
    register_expect(REGISTER_CTRL, 32'h3);

    // An access whose address phase is taken at the first, second or third
    // edge after the release, each after a reset of its own
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      for (int access = 0; access < 3; access++)
        access_after_release(edge_number, access);
    register_write(REGISTER_CTRL, 32'h7);
    wait_instructions(400);
    check_counters();
  endtask

  task automatic access_after_release(int edge_number, int access);
    bit [31:0]       data;
    bit [31:0]       expected;
    int              response;
    longint unsigned release_hclk;
    string           what;
    register_write(REGISTER_CTRL, 32'h3);
    wait_hclk(bench.random.range(1, 3));
    #0.47;
    hresetn = 1'b0;
    wait_hclk(4);
    fabric_release();
    release_hclk = hclk_cycles;
    if (edge_number > 1) begin
      wait_hclk(edge_number - 1);
      #AHB_HOLD_NS;
    end
    case (access)
      0: begin
        what     = "write of CTRL";
        expected = 32'h5;
        u_ahb.start_transfer(1'b1, REGISTER_CTRL, expected, data, response);
      end
      1: begin
        what     = "read of CTRL";
        expected = 32'h7;
        u_ahb.start_transfer(1'b0, REGISTER_CTRL, '0, data, response);
      end
      default: begin
        what     = "read of STATUS";
        expected = 32'h1;
        u_ahb.start_transfer(1'b0, REGISTER_STATUS, '0, data, response);
      end
    endcase
    if (response != AHB_OKAY)
      bench.fail($sformatf("%s taken at edge %0d after the fabric reset ended with response %0d",
                           what, edge_number, response));
    if (access > 0 && data !== expected)
      bench.fail($sformatf("%s taken at edge %0d after the fabric reset gave %08h, expected %08h",
                           what, edge_number, data, expected));
    if (hclk_cycles > release_hclk + 8)
      bench.fail($sformatf("%s taken at edge %0d after the fabric reset took %0d hclk cycles",
                           what, edge_number, hclk_cycles - release_hclk));
    if (access == 0) begin
      register_read(REGISTER_CTRL, data);
      if (data !== expected)
        bench.fail($sformatf("%s taken at edge %0d after the fabric reset left CTRL at %08h",
                             what, edge_number, data));
    end
  endtask

  // ==========================================================================
  // Parts of a run
  // ==========================================================================

  // The generators of a part are seeded from the run's seed and the length
  // of the part's name, as those of a run of that name would be.
  function automatic bit [63:0] part_seed(string name);
    return 64'(seed) * 64'd1000003 + 64'(name.len());
  endfunction

  // Each format is one literal, because Verilator prints a concatenated
  // format as a number.
  function automatic void summarize();
    string counts;
    counts = $sformatf("%0d instructions, %0d blocks, %0d redirects, %0d updates",
                       bench.instructions, bench.blocks_taken, bench.redirects_taken,
                       bench.updates_taken);
    $display("run %s: %s, %0d I-TLB requests, %0d misses, %0d mispredictions", run_label(),
             counts, bench.itlb_requests, bench.miss_requests, bench.mispredictions);
    if (bench.same_edge_traps + bench.same_edge_mispredictions > 0)
      $display("run %s: %s", run_label(), same_edge_counts());
    if (bench.ftq_depth != 0)
      $display("run %s: FTQ depth %0d learnt, %0d entries held at most", run_label(),
               bench.ftq_depth, bench.ftq_most_held);
    else
      $display("run %s: FTQ depth not learnt, %0d entries held at most", run_label(),
               bench.ftq_most_held);
    if (bench.expected_ftq_depth != 0 && bench.ftq_depth == 0)
      bench.fail($sformatf("no FTQ depth learnt, %0d expected", bench.expected_ftq_depth));
  endfunction

  // Both resets fall before the program and the settings are replaced, so
  // no agent checks the old stream against the new program. The part then
  // powers on as a run of its own would.
  task automatic next_part(string name);
    summarize();
    @(posedge clk);
    #(period_ns * 0.35);
    bench.seed(part_seed(name));
    rst_n   = 1'b0;
    hresetn = 1'b0;
    bench.set_defaults();
    builder    = new(bench.image, bench.random);
    run_blocks = {};
    part       = name;
    part_start = bench.cycle;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_ftq_depth=%d", bench.expected_ftq_depth));
    bench.test_name = test;
    part            = test;
    bench.seed(part_seed(test));
    builder = new(bench.image, bench.random);
    case (test)
      "workload":     run_workload();
      "redirect":     run_redirect();
      "random":       run_random();
      "loops":        run_loops();
      "miss": begin
        run_miss();
        next_part("refill_stall");
        run_refill_stall();
      end
      "tlb": begin
        run_tlb();
        next_part("walks");
        run_walks();
      end
      "calls":        run_calls();
      "branchless": begin
        run_branchless();
        next_part("traps");
        run_traps();
        if ($test$plusargs("same_edge")) begin
          next_part("same_edge");
          run_same_edge();
        end
      end
      "ahb":          run_ahb();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      default:        bench.fail($sformatf("no run named %s", test));
    endcase
    $display("FIGURE cycles %0d", bench.cycle);
    summarize();
    if (!bench.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
