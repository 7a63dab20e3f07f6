// ============================================================================
// refill_agent.sv
// Memory side of the refill port
// ============================================================================

`timescale 1ns / 1ps

module refill_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rfl_req_valid,
  output logic         rfl_req_ready,
  input  logic [33:0]  rfl_req_paddr,
  output logic         rfl_beat_valid,
  input  logic         rfl_beat_ready,
  output logic [255:0] rfl_beat_data,
  output logic         rfl_beat_error
);

  import fetch_model::*;
  import bench_context::*;

  bit              outstanding      = 1'b0;
  line_t           line             = '0;
  bit [255:0]      beats [2];
  int              error_beat       = -1;
  bit              error_in_refill  = 1'b0;
  int              beats_taken      = 0;
  longint unsigned beat_due         = 0;
  int              beats_owed       = 0;
  random_source    random;
  int unsigned     drawn_seed_count = 0;
  bit              in_reset         = 1'b0;
  int              reset_edges      = 0;

  initial begin
    rfl_req_ready  = 1'b0;
    rfl_beat_valid = 1'b0;
    rfl_beat_data  = '0;
    rfl_beat_error = 1'b0;
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  // The line is read when the request is taken, so a rewrite of the image
  // after that reaches the cache only through a later refill.
  function automatic void accept(line_t requested, longint unsigned now);
    if (!bench.ppn_translated.exists(requested[33:6]))
      bench.fail($sformatf("refill request for line %09h of a frame that the I-TLB never gave",
                           requested));
    if (bench.single_request.exists(requested) && bench.line_requests.exists(requested))
      bench.fail($sformatf("line %09h requested a second time", requested));
    line            = requested;
    beats[0]        = bench.image.read_beat(requested, 0);
    beats[1]        = bench.image.read_beat(requested, 1);
    error_beat      = -1;
    error_in_refill = 1'b0;
    if (bench.error_beat.exists(requested)) begin
      error_beat = bench.error_beat[requested];
      bench.error_beat.delete(requested);
    end
    if (bench.miss_requests == 0)
      bench.first_line = requested;
    outstanding  = 1'b1;
    beats_taken  = 0;
    beat_due     = now + longint'(random.range(bench.beat_latency_min,
                                                     bench.beat_latency_max));
    bench.miss_requests++;
    if (bench.line_requests.exists(requested))
      bench.line_requests[requested]++;
    else
      bench.line_requests[requested] = 1;
    bench.refill_outstanding = 1'b1;
    bench.outstanding_line   = requested;
    bench.beats_taken        = 0;
    bench.activity_cycle     = now;
  endfunction

  // ==========================================================================
  // Beat
  // ==========================================================================

  function automatic void beat_taken(longint unsigned now);
    if (error_beat == beats_taken) begin
      error_in_refill        = 1'b1;
      bench.error_seen[line] = 1'b1;
    end
    beats_taken++;
    bench.beats_taken    = beats_taken;
    bench.activity_cycle = now;
    if (beats_taken == 2) begin
      outstanding              = 1'b0;
      bench.refill_outstanding = 1'b0;
      if (!error_in_refill)
        bench.error_seen.delete(line);
    end else begin
      beat_due = now + 1 + longint'(random.range(0, bench.beat_gap_max));
    end
  endfunction

  // ==========================================================================
  // Beats owed at the port
  // ==========================================================================

  // Counted from the port alone, so that a memory side that keeps a line
  // across a core reset fails here whatever the model's own state says.
  function automatic void check_beat_owed();
    if (rfl_beat_valid && beats_owed == 0)
      bench.fail($sformatf("beat without a request: beat offered with no beat owed, line %09h",
                           line));
    if (rfl_beat_valid && rfl_beat_ready)
      beats_owed--;
    if (rfl_req_valid && rfl_req_ready)
      beats_owed += 2;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_edges = 0;
        if (random == null || drawn_seed_count != bench.seed_count) begin
          random           = bench.agent_random(4);
          drawn_seed_count = bench.seed_count;
        end
      end else begin
        reset_edges++;
      end
      beats_owed     = 0;
      outstanding    = outstanding && bench.keep_line_in_reset;
      rfl_req_ready  <= bench.hold_valids_in_reset && reset_edges < 2;
      rfl_beat_valid <= bench.hold_valids_in_reset && reset_edges < 2;
    end else begin
      in_reset = 1'b0;
      if ($isunknown({rfl_req_valid, rfl_beat_ready})
          || (rfl_req_valid && $isunknown(rfl_req_paddr)))
        bench.fail("unknown bits on the refill port");
      if (rfl_beat_ready && !outstanding && !rfl_req_valid)
        bench.fail("rfl_beat_ready high outside a refill");
      check_beat_owed();
      if (rfl_beat_valid && rfl_beat_ready)
        beat_taken(bench.cycle);
      if (rfl_req_valid && !bench.path_active)
        bench.fail("refill request before the first redirect");
      if (rfl_req_valid && outstanding)
        bench.fail($sformatf("refill request for %09h while line %09h is outstanding",
                             rfl_req_paddr, line));
      if (rfl_req_valid && rfl_req_ready)
        accept(rfl_req_paddr, bench.cycle);
      if (rfl_beat_valid && !rfl_beat_ready) begin
        rfl_beat_valid <= 1'b1;
      end else if (outstanding && beats_taken < 2 && bench.cycle + 1 >= beat_due
                   && bench.beat_credit != 0) begin
        if (bench.beat_credit > 0)
          bench.beat_credit--;
        rfl_beat_valid <= 1'b1;
        rfl_beat_data  <= beats[beats_taken];
        rfl_beat_error <= error_beat == beats_taken;
      end else begin
        rfl_beat_valid <= 1'b0;
        rfl_beat_error <= 1'b0;
      end
      rfl_req_ready <= bench.refill_ready.next(random);
    end
  end

endmodule
