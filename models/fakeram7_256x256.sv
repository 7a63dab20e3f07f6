// ============================================================================
// fakeram7_256x256.sv
// Behavioural model of the fakeram7_256x256 macro
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ($isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end else if (we_in) begin
      rd_out          <= 'x;
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
