// ============================================================================
// sync_cell.sv
// Synchroniser test model with a late input and cycle
// ============================================================================

`timescale 1ns / 1ps

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The crossing paths are bounded to one core period, so a level can reach
  // the first stage up to about that much later than another launched at the
  // same edge.
  localparam realtime LATE_INPUT_NS = 1.0;

  logic    late_input;
  logic    first_stage;
  logic    second_stage;
  logic    third_stage;
  bit      extra_cycle;
  bit      input_late;
  string   names;

  // Instances named in +sync_extra_cycle take one more cycle of their own
  // clock, as a crossing can when its first flop resolves late. Those named
  // in +sync_late_input see their input LATE_INPUT_NS later. Names are
  // separated by commas.
  function automatic bit listed(string path, string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && list.substr(start, i - 1) == path) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    extra_cycle = 1'b0;
    input_late  = 1'b0;
    if ($value$plusargs("sync_extra_cycle=%s", names)) begin
      extra_cycle = listed($sformatf("%m"), names);
    end
    if ($value$plusargs("sync_late_input=%s", names)) begin
      input_late = listed($sformatf("%m"), names);
    end
    if (extra_cycle) begin
      $display("%m: one extra cycle");
    end
    if (input_late) begin
      $display("%m: input %0.3f ns late", LATE_INPUT_NS);
    end
  end

  always @(data_in) begin
    late_input <= #(LATE_INPUT_NS) data_in;
  end

  always_ff @(posedge clk) begin
    first_stage  <= input_late ? late_input : data_in;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  assign data_out = extra_cycle ? third_stage : second_stage;

endmodule
