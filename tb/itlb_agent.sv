// ============================================================================
// itlb_agent.sv
// I-TLB model with walks, faults and in-order responses
// ============================================================================

`timescale 1ns / 1ps

module itlb_agent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        itlb_req_valid,
  output logic        itlb_req_ready,
  input  logic [26:0] itlb_req_vpn,
  output logic        itlb_resp_valid,
  output logic [27:0] itlb_resp_ppn,
  output logic        itlb_resp_fault
);

  import fetch_model::*;
  import bench_context::*;

  typedef struct {
    longint unsigned due;
    ppn_t            ppn;
    bit              fault;
  } response_t;

  response_t       responses [$];
  int              warm_hits [vpn_t];
  longint unsigned last_due         = 0;
  random_source    random;
  int unsigned     drawn_seed_count = 0;
  bit              in_reset         = 1'b0;
  int              reset_edges      = 0;

  initial begin
    itlb_req_ready  = 1'b0;
    itlb_resp_valid = 1'b0;
    itlb_resp_ppn   = '0;
    itlb_resp_fault = 1'b0;
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  // A walk page answers its first request late and the next few in one
  // cycle, as a TLB that holds the entry for a while would.
  function automatic void accept(vpn_t vpn, longint unsigned now);
    response_t response;
    int        latency;
    latency = 1;
    if (!bench.image.pages.exists(vpn)) begin
      response.fault = 1'b1;
      response.ppn   = ppn_t'(random.next());
    end else begin
      response.fault = bench.image.pages[vpn].fault;
      response.ppn   = response.fault ? ppn_t'(random.next()) : bench.image.pages[vpn].ppn;
      if (bench.image.pages[vpn].walk) begin
        if (!warm_hits.exists(vpn) || warm_hits[vpn] == 0) begin
          latency        = random.range(bench.walk_latency_min, bench.walk_latency_max);
          if (bench.fixed_walk_latency > 0)
            latency = bench.fixed_walk_latency;
          bench.walks++;
          warm_hits[vpn] = random.range(bench.warm_hits_min, bench.warm_hits_max);
        end else begin
          warm_hits[vpn]--;
        end
      end
    end
    response.due = now + longint'(latency);
    if (responses.size() > 0 && response.due <= last_due)
      response.due = last_due + 1;
    last_due = response.due;
    responses.push_back(response);
    if (latency > 1)
      bench.walk_records.push_back('{accepted: now, due: response.due, vpn: vpn});
    bench.itlb_requests++;
    bench.activity_cycle = now;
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
          random           = bench.agent_random(3);
          drawn_seed_count = bench.seed_count;
        end
      end else begin
        reset_edges++;
      end
      responses.delete();
      warm_hits.delete();
      bench.walk_records.delete();
      itlb_req_ready  <= bench.hold_valids_in_reset && reset_edges < 2;
      itlb_resp_valid <= bench.hold_valids_in_reset && reset_edges < 2;
    end else begin
      in_reset = 1'b0;
      if ($isunknown(itlb_req_valid) || (itlb_req_valid && $isunknown(itlb_req_vpn)))
        bench.fail("unknown bits on the I-TLB request");
      if (itlb_req_valid && !bench.path_active)
        bench.fail("I-TLB request before the first redirect");
      if (itlb_req_valid && itlb_req_ready)
        accept(itlb_req_vpn, bench.cycle);
      if (responses.size() > 0 && responses[0].due == bench.cycle + 1) begin
        itlb_resp_valid <= 1'b1;
        itlb_resp_ppn   <= responses[0].ppn;
        itlb_resp_fault <= responses[0].fault;
        if (!responses[0].fault)
          bench.ppn_translated[responses[0].ppn] = 1'b1;
        void'(responses.pop_front());
      end else begin
        itlb_resp_valid <= 1'b0;
        itlb_resp_ppn   <= ppn_t'(random.next());
        itlb_resp_fault <= random.below(2);
      end
      itlb_req_ready <= bench.itlb_ready.next(random);
    end
  end

endmodule
