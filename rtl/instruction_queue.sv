// ============================================================================
// instruction_queue.sv
// Four-block instruction queue and decode output register
// ============================================================================

module instruction_queue (
  input  logic         clk,
  input  logic         queue_clk,
  input  logic         output_clk,
  input  logic         reset_n,
  input  logic         redirect,

  // F4 block
  input  logic         f4_valid,
  input  logic         deliver,
  input  logic [255:0] f4_block,
  input  logic [33:0]  f4_pc,
  input  logic [7:0]   f4_slot_mask,
  input  logic [4:0]   f4_ftq_id,
  input  logic         f4_pred_taken,
  input  logic [2:0]   f4_pred_slot,
  input  logic [36:0]  f4_pred_target,
  input  logic         f4_page_fault,
  input  logic         f4_access_fault,

  // Occupancy for the credits
  output logic [2:0]   count,
  output logic         decode_valid,

  // Decode output register gate
  output logic         output_load,

  // Decode port
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [33:0]  dec_pc,
  output logic [7:0]   dec_slot_valid,
  output logic [255:0] dec_instr,
  output logic [4:0]   dec_ftq_id,
  output logic         dec_pred_taken,
  output logic [2:0]   dec_pred_slot,
  output logic [36:0]  dec_pred_target,
  output logic         dec_page_fault,
  output logic         dec_access_fault,

  output logic         count_block
);

  localparam int WIDTH   = 346;
  localparam int CONTROL = 19;

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [7:0]       slot_valid;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] storage [4];
  logic [WIDTH-1:0] next_block;
  logic [WIDTH-1:CONTROL] output_data;
  logic [CONTROL-1:0]     output_control;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             load_free;
  logic             from_queue;
  logic             bypass;
  logic             enqueue;

  // A block with a fault carries no valid slot
  assign slot_valid = (f4_page_fault || f4_access_fault) ? 8'd0 : f4_slot_mask;

  assign incoming = {f4_block, f4_pc, f4_pred_target, slot_valid, f4_ftq_id, f4_pred_taken,
                     f4_pred_slot, f4_page_fault, f4_access_fault};

  assign load_free  = !decode_valid || dec_ready;
  assign from_queue = load_free && count != 3'd0;
  assign bypass     = load_free && count == 3'd0 && f4_valid;
  assign enqueue    = f4_valid && !bypass;

  // The late verify result makes the last select of the count, and never
  // reaches the write enables of the data.
  logic [2:0] count_delivered;
  logic [2:0] count_dropped;

  always_comb begin
    if (enqueue && !from_queue) begin
      count_delivered = count + 3'd1;
    end else if (from_queue && !enqueue) begin
      count_delivered = count - 3'd1;
    end else begin
      count_delivered = count;
    end
  end

  assign count_dropped = from_queue ? count - 3'd1 : count;

  always_ff @(posedge clk) begin
    if (!reset_n || redirect) begin
      decode_valid <= 1'b0;
      head         <= 2'd0;
      tail         <= 2'd0;
      count        <= 3'd0;
    end else begin
      if (load_free) begin
        decode_valid <= count != 3'd0 || (f4_valid && deliver);
      end
      if (from_queue) begin
        head <= head + 2'd1;
      end
      if (enqueue && deliver) begin
        tail <= tail + 2'd1;
      end
      count <= deliver ? count_delivered : count_dropped;
    end
  end

  // ==========================================================================
  // Storage and decode output register
  // ==========================================================================

  // Every F4 block is written at the tail, which only moves for a block that
  // is queued and delivered. The tail entry is free or is read into the decode
  // register at the same edge, because the credits hold queue, register and
  // stages to five blocks.
  always_ff @(posedge queue_clk) begin
    if (f4_valid) begin
      storage[tail] <= incoming;
    end
  end

  // The register loads whenever decode can take a block, from the queue when
  // it holds one, so dec_ready reaches only its clock gate. The gate is off
  // while decode stalls, which holds the register's clock pins still in the
  // idle state.
  assign next_block  = (count != 3'd0) ? storage[head] : incoming;
  assign output_load = !reset_n || from_queue || bypass;

  always_ff @(posedge output_clk) begin
    output_data <= next_block[WIDTH-1:CONTROL];
  end

  // The flags are reset so that no decode output but the data is unknown
  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      output_control <= '0;
    end else begin
      output_control <= next_block[CONTROL-1:0];
    end
  end

  assign {dec_instr, dec_pc, dec_pred_target} = output_data;

  assign {dec_slot_valid, dec_ftq_id, dec_pred_taken, dec_pred_slot, dec_page_fault,
          dec_access_fault} = output_control;

  // Valid falls with the reset input at once
  assign dec_valid = decode_valid && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_block <= 1'b0;
    end else begin
      count_block <= dec_valid && dec_ready;
    end
  end

endmodule
