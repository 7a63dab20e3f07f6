// ============================================================================
// sync_cell.sv
// Synchroniser test model with an optional extra cycle
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic  first_stage;
  logic  second_stage;
  logic  third_stage;
  bit    extra_cycle;
  string extra_names;

  // Instances named in +sync_extra_cycle, separated by commas, take one more
  // cycle of their own clock, as a crossing can when its first flop resolves
  // late.
  function automatic bit listed(string path, string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start && names.substr(start, i - 1) == path) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    extra_cycle = 1'b0;
    if ($value$plusargs("sync_extra_cycle=%s", extra_names)) begin
      extra_cycle = listed($sformatf("%m"), extra_names);
    end
    if (extra_cycle) begin
      $display("%m: one extra cycle");
    end
  end

  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  assign data_out = extra_cycle ? third_stage : second_stage;

endmodule
