// ============================================================================
// decode_agent.sv
// Decode sink with configurable ready patterns
// ============================================================================

`timescale 1ns / 1ps

module decode_agent (
  input  logic clk,
  input  logic rst_n,
  output logic dec_ready
);

  import fetch_model::*;
  import bench_context::*;

  random_source random;
  int unsigned  drawn_seed_count = 0;
  bit           in_reset         = 1'b0;
  int           reset_edges      = 0;

  initial dec_ready = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_edges = 0;
        if (random == null || drawn_seed_count != bench.seed_count) begin
          random           = bench.agent_random(1);
          drawn_seed_count = bench.seed_count;
        end
      end else begin
        reset_edges++;
      end
      dec_ready <= bench.hold_valids_in_reset && reset_edges < 2;
    end else begin
      in_reset = 1'b0;
      if (bench.decode_stall)
        dec_ready <= 1'b0;
      else
        dec_ready <= bench.decode_ready.next(random);
    end
  end

endmodule
