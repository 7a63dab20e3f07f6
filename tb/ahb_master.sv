// ============================================================================
// ahb_master.sv
// AHB-Lite master for the register slave
// ============================================================================

`timescale 1ns / 1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [3:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import bench_context::*;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // The master is driven from the calling process, so its outputs change a
  // hold time after the edge instead of through nonblocking assignments.
  localparam real HOLD_NS = AHB_HOLD_NS;

  bit in_data_phase = 1'b0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic address_phase(input bit write, input bit [5:0] offset);
    ahb_hsel   = 1'b1;
    ahb_haddr  = offset[5:2];
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
  endtask

  // Returns at the edge that ends the data phase, or at the fall of hresetn.
  task automatic data_phase(output bit [31:0] read_data, output int response);
    bit error_cycle;
    error_cycle   = 1'b0;
    in_data_phase = 1'b1;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        in_data_phase = 1'b0;
        idle();
        response = AHB_ABORTED;
        return;
      end
      if ($isunknown({ahb_hready, ahb_hresp}))
        bench.fail("unknown hreadyout or hresp");
      if (ahb_hready)
        break;
      if (error_cycle)
        bench.fail("ERROR response longer than two cycles");
      error_cycle = ahb_hresp;
    end
    in_data_phase = 1'b0;
    if (ahb_hresp != error_cycle)
      bench.fail(ahb_hresp ? "ERROR response without its first cycle"
                           : "ERROR first cycle ended with OKAY");
    if (!ahb_hresp && $isunknown(ahb_hrdata))
      bench.fail("unknown read data");
    read_data = ahb_hrdata;
    response  = ahb_hresp ? AHB_ERROR : AHB_OKAY;
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic transfer(input bit write, input bit [5:0] offset, input bit [31:0] write_data,
                          output bit [31:0] read_data, output int response);
    read_data = '0;
    if (!hresetn) begin
      response = AHB_ABORTED;
      return;
    end
    @(posedge hclk or negedge hresetn);
    if (!hresetn) begin
      response = AHB_ABORTED;
      return;
    end
    #HOLD_NS;
    start_transfer(write, offset, write_data, read_data, response);
  endtask

  // Drives the address phase at once, so the caller must stand a hold time
  // after a rising edge of hclk.
  task automatic start_transfer(input bit write, input bit [5:0] offset,
                                input bit [31:0] write_data, output bit [31:0] read_data,
                                output int response);
    read_data = '0;
    address_phase(write, offset);
    do begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        idle();
        response = AHB_ABORTED;
        return;
      end
    end while (!ahb_hready);
    #HOLD_NS;
    idle();
    ahb_hwdata = write_data;
    data_phase(read_data, response);
  endtask

  // The second address phase overlaps the first data phase.
  task automatic transfer_pair(input bit first_write, input bit [5:0] first_offset,
                               input bit [31:0] first_data, input bit second_write,
                               input bit [5:0] second_offset, input bit [31:0] second_data,
                               output bit [31:0] first_read, output int first_response,
                               output bit [31:0] second_read, output int second_response);
    @(posedge hclk);
    #HOLD_NS;
    address_phase(first_write, first_offset);
    do
      @(posedge hclk);
    while (!ahb_hready);
    #HOLD_NS;
    address_phase(second_write, second_offset);
    ahb_hwdata = first_data;
    data_phase(first_read, first_response);
    #HOLD_NS;
    idle();
    ahb_hwdata = second_data;
    data_phase(second_read, second_response);
  endtask

endmodule
