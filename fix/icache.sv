// ============================================================================
// icache.sv
// Cache arrays, way mux, way-find compare and tag verify
// ============================================================================

module icache (
  input  logic         clk,
  input  logic         loop_clk,
  input  logic         pipe_clk,
  input  logic         refill_clk,
  input  logic         reset_n,

  // Data macros
  input  logic [3:0]   data_enable,
  input  logic         data_write,
  input  logic [7:0]   data_index,

  // Tag macros
  input  logic [1:0]   tag_enable,
  input  logic         tag_write,
  input  logic [6:0]   tag_index,
  input  logic [1:0]   tag_operation,
  input  logic [1:0]   refill_way,
  input  logic         install_valid,
  input  logic [27:0]  install_tag,

  // Refill beats
  input  logic         beat_accept,
  input  logic [255:0] beat_data,

  // Pipeline
  input  logic [1:0]   f1_way,
  output logic [255:0] f2_block,
  output logic         f2_tag_good,
  output logic [255:0] f4_block,

  // I-TLB response
  input  logic         itlb_resp_valid,
  input  logic [27:0]  itlb_resp_ppn,
  input  logic         itlb_resp_fault,

  // Requests and drops for the owed responses
  input  logic         redirect,
  input  logic         request_accepted,
  input  logic         request_from_block,
  input  logic         find_cancel,
  output logic         owed_ok,

  // F4 verify
  input  logic         f4_valid,
  input  logic         restart_pending,
  input  logic         stop_pending,
  input  logic         f4_page_mark,
  input  logic         f4_access_mark,
  input  logic         f4_found_mark,
  output logic         verify_deliver,
  output logic         verify_restart,
  output logic         verify_stop,
  output logic         verify_page_fault,

  // Way-find
  input  logic         find_request,
  input  logic         find_compare,
  input  logic         tags_fresh,
  input  logic         refill_start,
  output logic         find_ready,
  output logic         find_stale,
  output logic         find_hit,
  output logic [1:0]   find_way,
  output logic [1:0]   find_victim
);

  localparam logic [1:0] TAG_CLEAR   = 2'd0;
  localparam logic [1:0] TAG_INSTALL = 2'd2;

  // ==========================================================================
  // Refill beat register
  // ==========================================================================

  logic [255:0] beat;

  always_ff @(posedge refill_clk) begin
    if (beat_accept) begin
      beat <= beat_data;
    end
  end

  // ==========================================================================
  // Data macros
  // ==========================================================================

  logic [3:0][255:0] data_read;

  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x128 u_data (
        .clk        (loop_clk),
        .enable     (data_enable[w]),
        .write      (data_write),
        .address    (data_index),
        .write_data (beat[128*h +: 128]),
        .read_data  (data_read[w][128*h +: 128])
      );
    end
  end

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  logic [1:0][63:0] tag_read;
  logic [3:0][31:0] tag_word;
  logic [63:0]      fresh_pair;
  logic [31:0]      victim_word;
  logic [63:0]      tag_write_data;

  assign tag_word = tag_read;

  // Each tag word holds two ways and the macros have no bit mask, so a write
  // keeps the partner way from the read of the cycle before.
  assign fresh_pair  = tag_read[refill_way[1]];
  assign victim_word = (tag_operation == TAG_INSTALL && install_valid) ? {1'b1, ^install_tag, 2'b00, install_tag} : 32'd0;

  always_comb begin
    if (tag_operation == TAG_CLEAR) begin
      tag_write_data = 64'd0;
    end else if (refill_way[0]) begin
      tag_write_data = {victim_word, fresh_pair[31:0]};
    end else begin
      tag_write_data = {fresh_pair[63:32], victim_word};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_tag
    sram_128x64 u_tag (
      .clk        (loop_clk),
      .enable     (tag_enable[m]),
      .write      (tag_write),
      .address    (tag_index),
      .write_data (tag_write_data),
      .read_data  (tag_read[m])
    );
  end

  // ==========================================================================
  // F1 way mux and F2 to F4 registers
  // ==========================================================================

  logic [31:0]  f2_tag_word;
  logic [255:0] f3_block;
  logic         f3_tag_good;
  logic [27:0]  f3_tag;
  logic         f4_tag_good;
  logic [27:0]  f4_tag;

  always_ff @(posedge pipe_clk) begin
    f2_block    <= data_read[f1_way];
    f2_tag_word <= tag_word[f1_way];
    f3_block    <= f2_block;
    f3_tag_good <= f2_tag_good;
    f3_tag      <= f2_tag_word[27:0];
    f4_block    <= f3_block;
    f4_tag_good <= f3_tag_good;
    f4_tag      <= f3_tag;
  end

  assign f2_tag_good = f2_tag_word[31] && f2_tag_word[30] == ^f2_tag_word[27:0];

  // ==========================================================================
  // Owed I-TLB responses
  // ==========================================================================

  logic [3:0]  owed;
  logic        response_own;
  logic        response_dropped;
  logic        expect_block;
  logic        expect_orphan;
  logic        f4_response;

  // Responses come in request order, so the first ones belong to dropped
  // requests until the count is back at 0.
  assign response_own     = itlb_resp_valid && owed == 4'd0;
  assign response_dropped = itlb_resp_valid && owed != 4'd0;

  // A block request accepted at the last edge expects its response now,
  // whether or not the block was kept, and so does the request of a way-find
  // cancelled at that edge. A response that does not come now is owed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_block  <= 1'b0;
      expect_orphan <= 1'b0;
    end else begin
      expect_block  <= request_accepted && request_from_block;
      expect_orphan <= find_cancel && ((find_request && request_accepted) || (find_compare && !response_own));
    end
  end

  // A request taken in a cycle is counted only a cycle later, so up to two
  // requests are in flight beyond owed_next, and the port closes at 14: the
  // count then never passes 15. The limit is kept in a register of its own
  // for the request port.
  logic [3:0] owed_next;

  assign owed_next = owed + 4'((expect_block || expect_orphan) && !response_own) - 4'(response_dropped);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed    <= 4'd0;
      owed_ok <= 1'b1;
    end else begin
      owed    <= owed_next;
      owed_ok <= owed_next < 4'd14;
    end
  end

  assign f4_response = f4_valid && expect_block && response_own;

  // ==========================================================================
  // F4 verify
  // ==========================================================================

  logic tag_hit;
  logic marked;
  logic f4_live;

  // A way restart or fault stop drops the younger blocks one cycle later, so
  // the block that has just reached F4 behind it is not delivered. A block
  // that a way-find issued was checked by its compare, so it is delivered
  // whether or not the answer to its own request has come, while its own tag
  // read is still valid with correct parity.
  assign f4_live = f4_valid && !restart_pending && !stop_pending;
  assign tag_hit = f4_tag_good && f4_tag == itlb_resp_ppn;
  assign marked  = f4_page_mark || f4_access_mark;

  assign verify_deliver    = f4_live && (marked || (f4_found_mark && f4_tag_good) || (f4_response && (itlb_resp_fault || tag_hit)));
  assign verify_page_fault = f4_page_mark || (f4_response && itlb_resp_fault);
  assign verify_stop       = f4_live && (marked || (f4_response && itlb_resp_fault)) && !redirect;
  assign verify_restart    = f4_live && !verify_deliver && !redirect;

  // ==========================================================================
  // Way-find compare
  // ==========================================================================

  logic [3:0] way_hit;
  logic [3:0] way_invalid;
  logic [1:0] first_hit;
  logic [1:0] first_invalid;
  logic [1:0] round_robin;

  // A response of its own ends the way-find wait. It is compared when the tags
  // were read in the cycle before, and otherwise requested again.
  assign find_ready = find_compare && response_own;
  assign find_stale = !tags_fresh;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_hit[w]     = tag_word[w][31] && tag_word[w][30] == ^tag_word[w][27:0] && tag_word[w][27:0] == itlb_resp_ppn;
    assign way_invalid[w] = !tag_word[w][31];
  end

  always_comb begin
    first_hit     = 2'd0;
    first_invalid = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        first_hit = 2'(w);
      end
      if (way_invalid[w]) begin
        first_invalid = 2'(w);
      end
    end
  end

  assign find_hit    = way_hit != 4'd0;
  assign find_way    = first_hit;
  assign find_victim = (way_invalid != 4'd0) ? first_invalid : round_robin;

  // The round robin moves when a refill starts that it chose the victim of,
  // which the compare before the start records.
  logic victim_replaced;

  always_ff @(posedge clk) begin
    if (find_compare) begin
      victim_replaced <= way_invalid == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= 2'd0;
    end else if (refill_start && victim_replaced) begin
      round_robin <= round_robin + 2'd1;
    end
  end

endmodule
