// ============================================================================
// address_check.sv
// F2 to F4 block state, F3 exit and resteer
// ============================================================================

module address_check (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             reset_n,
  input  logic             bpred_enable,
  input  logic             nlp_enable,

  // F1 block
  input  logic             f1_valid,
  input  logic [7:0]       f1_index,
  input  logic [1:0]       f1_way,
  input  logic [9:0]       f1_history,
  input  logic [4:0]       f1_ftq_id,
  input  logic             f1_page_mark,
  input  logic             f1_access_mark,
  input  logic             f1_found_mark,
  input  logic [31:0]      nlp_entry,

  // F2 predecode
  input  logic             f2_tag_good,
  output logic             predecode_enable,
  input  logic [7:0]       is_return,
  input  logic [7:0]       is_jump,
  input  logic [7:0]       is_indirect,
  input  logic [7:0]       is_branch,
  input  logic [7:0]       is_call,
  input  logic [7:0][18:0] offset,

  // F3 lookups
  input  logic [3:0][63:0] btb_entries,
  input  logic [7:0][1:0]  counters,
  input  logic [3:0]       stack_pointer,
  input  logic [36:0]      stack_top,

  // Events
  input  logic             redirect,
  input  logic [36:0]      redirect_pc,
  input  logic             restart_pending,
  input  logic             stop_pending,
  output logic             resteer,
  output logic [9:0]       resteer_history,

  // Redirect restore
  input  logic             restore,
  input  logic             restore_allocated,
  input  logic             restore_taken,
  input  logic [2:0]       restore_slot,
  input  logic [33:0]      restore_block,
  input  logic [1:0]       restore_way,

  // Stage occupancy
  output logic             f2_valid,
  output logic             f3_valid,
  output logic             f4_valid,

  // I-TLB request
  input  logic             find_request,
  input  logic             owed_ok,
  output logic             itlb_req_valid,
  input  logic             itlb_req_ready,
  output logic [26:0]      itlb_req_vpn,
  output logic             request_accepted,
  output logic             request_from_block,
  output logic [36:0]      find_address,

  // Return stack
  output logic             stack_push,
  output logic             stack_pop,
  output logic [36:0]      stack_push_address,

  // FTQ entry
  output logic             ftq_write,
  output logic [4:0]       ftq_write_id,
  output logic [33:0]      ftq_write_block,
  output logic [1:0]       ftq_write_way,
  output logic [9:0]       ftq_write_history,
  output logic [15:0]      ftq_write_counters,
  output logic [3:0]       ftq_write_btb_match,
  output logic [11:0]      ftq_write_btb_slots,
  output logic             ftq_write_pred_taken,
  output logic [2:0]       ftq_write_pred_slot,
  output logic [36:0]      ftq_write_pred_target,

  // NLP training
  input  logic             find_train,
  input  logic [1:0]       find_way,
  output logic             train,
  output logic [7:0]       train_index,
  output logic [1:0]       train_way,
  output logic [31:0]      train_entry,

  // F4 block
  output logic             f4_page_mark,
  output logic             f4_access_mark,
  output logic             f4_found_mark,
  output logic [36:0]      f4_address,
  output logic [36:0]      f4_next_address,
  output logic             f4_pred_taken,
  output logic [2:0]       f4_pred_slot,
  output logic [7:0]       f4_slot_mask,
  output logic [4:0]       f4_ftq_id,
  output logic [9:0]       f4_history,
  output logic [3:0]       f4_stack_pointer,
  output logic [36:0]      f4_stack_top
);

  logic drop_f1_f2;
  logic drop_f3;

  assign drop_f3    = redirect || restart_pending || stop_pending;
  assign drop_f1_f2 = drop_f3 || resteer;

  // ==========================================================================
  // Way-find mark
  // ==========================================================================

  logic f2_found_mark;
  logic f3_found_mark;

  // The mark travels on the free clock, beside the valid bits
  always_ff @(posedge clk) begin
    f2_found_mark <= f1_found_mark;
    f3_found_mark <= f2_found_mark;
    f4_found_mark <= f3_found_mark;
  end

  // ==========================================================================
  // F2 registers
  // ==========================================================================

  logic        f2_page_mark;
  logic        f2_access_mark;
  logic [1:0]  f2_way;
  logic [9:0]  f2_history;
  logic [4:0]  f2_ftq_id;
  logic [18:0] f2_nlp_fields;
  logic        f2_nlp_used;
  logic        f2_pred_taken;
  logic [2:0]  f2_pred_exit;
  logic [7:0]  f2_pred_next_index;
  logic [2:0]  f2_pred_next_slot;
  logic        nlp_predicts;

  // An invalid entry or a disabled NLP predicts the sequential block
  assign nlp_predicts = nlp_enable && nlp_entry[31];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid && !drop_f1_f2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    f2_page_mark       <= f1_page_mark;
    f2_access_mark     <= f1_access_mark;
    f2_way             <= f1_way;
    f2_history         <= f1_history;
    f2_ftq_id          <= f1_ftq_id;
    f2_nlp_fields      <= nlp_entry[31:13];
    f2_nlp_used        <= nlp_enable;
    f2_pred_taken      <= nlp_predicts && nlp_entry[30];
    f2_pred_exit       <= nlp_predicts ? nlp_entry[29:27] : 3'd7;
    f2_pred_next_index <= nlp_predicts ? nlp_entry[26:19] : f1_index + 8'd1;
    f2_pred_next_slot  <= nlp_predicts ? nlp_entry[16:14] : 3'd0;
  end

  // Blocks whose way holds no valid tag cannot be delivered, and their data
  // may never have been written, so they are checked as if they had no branch.
  assign predecode_enable = f2_tag_good && !f2_page_mark && !f2_access_mark;

  // ==========================================================================
  // F3 registers
  // ==========================================================================

  logic             f3_page_mark;
  logic             f3_access_mark;
  logic [1:0]       f3_way;
  logic [9:0]       f3_history;
  logic [4:0]       f3_ftq_id;
  logic [18:0]      f3_nlp_fields;
  logic             f3_nlp_used;
  logic             f3_pred_taken;
  logic [2:0]       f3_pred_exit;
  logic [7:0]       f3_pred_next_index;
  logic [2:0]       f3_pred_next_slot;
  logic [7:0]       f3_is_return;
  logic [7:0]       f3_is_jump;
  logic [7:0]       f3_is_indirect;
  logic [7:0]       f3_is_branch;
  logic [7:0]       f3_is_call;
  logic [7:0][18:0] f3_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid && !drop_f1_f2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    f3_page_mark       <= f2_page_mark;
    f3_access_mark     <= f2_access_mark;
    f3_way             <= f2_way;
    f3_history         <= f2_history;
    f3_ftq_id          <= f2_ftq_id;
    f3_nlp_fields      <= f2_nlp_fields;
    f3_nlp_used        <= f2_nlp_used;
    f3_pred_taken      <= f2_pred_taken;
    f3_pred_exit       <= f2_pred_exit;
    f3_pred_next_index <= f2_pred_next_index;
    f3_pred_next_slot  <= f2_pred_next_slot;
    f3_is_return       <= is_return;
    f3_is_jump         <= is_jump;
    f3_is_indirect     <= is_indirect;
    f3_is_branch       <= is_branch;
    f3_is_call         <= is_call;
    f3_offset          <= offset;
  end

  // ==========================================================================
  // F3 address register
  // ==========================================================================

  logic [36:0] address;
  logic [36:0] restart_address;
  logic [36:0] next_address;
  logic        f3_marked;
  logic        f3_kept;
  logic        f3_live;

  assign f3_marked = f3_page_mark || f3_access_mark;
  assign f3_kept   = f3_valid && !drop_f3;
  assign f3_live   = f3_valid && !restart_pending && !stop_pending;

  // The register holds the address of the next block to reach F3, and the
  // restart address while a way-find runs. A block dropped at F3 still loads
  // its successor, which the restart that drops it replaces.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= 37'd0;
    end else if (redirect) begin
      address <= redirect_pc;
    end else if (restart_pending) begin
      address <= restart_address;
    end else if (f3_valid && !f3_marked) begin
      address <= next_address;
    end
  end

  // Address of the F4 block, for a way restart one cycle later
  always_ff @(posedge clk) begin
    if (f4_valid) begin
      restart_address <= f4_address;
    end
  end

  assign find_address = address;

  // ==========================================================================
  // F3 exit
  // ==========================================================================

  logic [33:0]      block;
  logic [2:0]       entry_slot;
  logic [3:0]       btb_match;
  logic [7:0]       btb_hit;
  logic [7:0][36:0] btb_target;
  logic [7:0]       active;
  logic [7:0]       taken;
  logic [7:0][36:0] target;
  logic             any_taken;
  logic [2:0]       exit_slot;
  logic [36:0]      sequential_address;
  logic [7:0]       slot_mask;
  logic             mismatch;

  assign block      = address[36:3];
  assign entry_slot = address[2:0];

  // BTB ways whose partial tag matches this block
  for (genvar w = 0; w < 4; w++) begin : g_btb_match
    assign btb_match[w] = btb_entries[w][63] && btb_entries[w][62:43] == address[29:10];
  end

  // Per-slot BTB hit, the lowest matching way first
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      btb_hit[s]    = 1'b0;
      btb_target[s] = 37'd0;
      for (int w = 3; w >= 0; w--) begin
        if (bpred_enable && btb_match[w] && btb_entries[w][42:40] == 3'(s)) begin
          btb_hit[s]    = 1'b1;
          btb_target[s] = btb_entries[w][36:0];
        end
      end
    end
  end

  // The direct target adds a 19-bit offset to a 37-bit address. Each slot adds
  // only the low 20 bits, and the upper 17 bits, which move by one at most,
  // come from an increment and a decrement that the slots share.
  logic [16:0] upper;
  logic [16:0] upper_next;
  logic [16:0] upper_previous;

  assign upper          = block[33:17];
  assign upper_next     = upper + 17'd1;
  assign upper_previous = upper - 17'd1;

  // Taken slots and their targets
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        counter_taken;
    logic        negative;
    logic [20:0] low_sum;
    logic [16:0] upper_sum;
    logic [36:0] direct_target;

    assign counter_taken = bpred_enable && counters[s][1];
    assign negative      = f3_offset[s][18];
    assign low_sum       = {1'b0, block[16:0], 3'(s)} + {1'b0, negative, f3_offset[s]};

    always_comb begin
      if (low_sum[20] && !negative) begin
        upper_sum = upper_next;
      end else if (!low_sum[20] && negative) begin
        upper_sum = upper_previous;
      end else begin
        upper_sum = upper;
      end
    end

    assign direct_target = {upper_sum, low_sum[19:0]};
    assign active[s]     = 3'(s) >= entry_slot;

    assign taken[s] = active[s] && (f3_is_return[s]
                                 || f3_is_jump[s]
                                 || (f3_is_indirect[s] && btb_hit[s])
                                 || (f3_is_branch[s] && counter_taken));

    always_comb begin
      if (f3_is_return[s]) begin
        target[s] = stack_top;
      end else if (btb_hit[s]) begin
        target[s] = btb_target[s];
      end else begin
        target[s] = direct_target;
      end
    end
  end

  // First taken slot
  always_comb begin
    exit_slot = 3'd7;
    for (int s = 7; s >= 0; s--) begin
      if (taken[s]) begin
        exit_slot = 3'(s);
      end
    end
  end

  assign any_taken          = taken != 8'd0;
  assign sequential_address = {block + 34'd1, 3'd0};
  assign next_address       = any_taken ? target[exit_slot] : sequential_address;

  for (genvar s = 0; s < 8; s++) begin : g_mask
    assign slot_mask[s] = active[s] && 3'(s) <= exit_slot;
  end

  // ==========================================================================
  // Resteer
  // ==========================================================================

  logic hysteresis_set;

  // Each target is compared with the predicted position before the exit
  // select, which takes the compare out of the F3 recursion's tail.
  logic [7:0] target_differs;
  logic       sequential_differs;

  for (genvar s = 0; s < 8; s++) begin : g_differs
    assign target_differs[s] = {f3_pred_next_index, f3_pred_next_slot} != target[s][10:0];
  end

  assign sequential_differs = {f3_pred_next_index, f3_pred_next_slot} != sequential_address[10:0];

  assign mismatch = f3_pred_taken != any_taken
                 || f3_pred_exit != exit_slot
                 || (any_taken ? target_differs[exit_slot] : sequential_differs);

  // A redirect wins over a resteer, and so does the restart or stop of an
  // older block. That takes effect one cycle after its F4 check and undoes a
  // resteer made in between.
  assign resteer         = f3_valid && !f3_marked && mismatch && !drop_f3;
  assign resteer_history = {f3_history[8:0], any_taken};
  assign hysteresis_set  = f3_nlp_used && f3_nlp_fields[18] && f3_nlp_fields[0];

  // ==========================================================================
  // Return stack
  // ==========================================================================

  // A block dropped at F3 by a redirect still pushes or pops, because the
  // redirect comes late in the cycle. The redirect restores the pointer and
  // the top entry from its checkpoint in the next cycle.
  assign stack_push         = f3_live && !f3_marked && any_taken && f3_is_call[exit_slot];
  assign stack_pop          = f3_live && !f3_marked && any_taken && f3_is_return[exit_slot];
  assign stack_push_address = {block, exit_slot} + 37'd1;

  // ==========================================================================
  // FTQ entry
  // ==========================================================================

  assign ftq_write             = f3_valid;
  assign ftq_write_id          = f3_ftq_id;
  assign ftq_write_block       = block;
  assign ftq_write_way         = f3_way;
  assign ftq_write_history     = f3_history;
  assign ftq_write_counters    = counters;
  assign ftq_write_btb_match   = btb_match;
  assign ftq_write_pred_taken  = any_taken;
  assign ftq_write_pred_slot   = exit_slot;
  assign ftq_write_pred_target = next_address;

  for (genvar w = 0; w < 4; w++) begin : g_btb_slots
    assign ftq_write_btb_slots[3*w +: 3] = btb_entries[w][42:40];
  end

  // ==========================================================================
  // Previous block and NLP training
  // ==========================================================================

  logic        previous_valid;
  logic [7:0]  previous_index;
  logic [1:0]  previous_way;
  logic        previous_taken;
  logic [2:0]  previous_exit;
  logic        f4_previous_valid;
  logic [7:0]  f4_previous_index;
  logic [1:0]  f4_previous_way;
  logic        f4_previous_taken;
  logic [2:0]  f4_previous_exit;
  logic        restart_previous_valid;
  logic [7:0]  restart_previous_index;
  logic [1:0]  restart_previous_way;
  logic        restart_previous_taken;
  logic [2:0]  restart_previous_exit;
  logic        writeback;

  // Predecessor of the F4 block, for a way restart one cycle later
  always_ff @(posedge clk) begin
    if (f4_valid) begin
      restart_previous_valid <= f4_previous_valid;
      restart_previous_index <= f4_previous_index;
      restart_previous_way   <= f4_previous_way;
      restart_previous_taken <= f4_previous_taken;
      restart_previous_exit  <= f4_previous_exit;
    end
  end

  // The previous block is the one whose NLP entry the next way-find hit
  // trains. A resteer of an entry with its hysteresis bit set only clears the
  // bit, and a redirect that does not transfer control trains nothing. A block
  // dropped at F3 still loads it, and the restart that drops the block
  // restores it in the next cycle, before any way-find hit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else if (restore) begin
      previous_valid <= restore_allocated && restore_taken;
    end else if (restart_pending) begin
      previous_valid <= restart_previous_valid;
    end else if (f3_valid && !f3_marked) begin
      previous_valid <= !(resteer && hysteresis_set);
    end else if (find_train) begin
      previous_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restore) begin
      previous_index <= restore_block[7:0];
      previous_way   <= restore_way;
      previous_taken <= restore_taken;
      previous_exit  <= restore_slot;
    end else if (restart_pending) begin
      previous_index <= restart_previous_index;
      previous_way   <= restart_previous_way;
      previous_taken <= restart_previous_taken;
      previous_exit  <= restart_previous_exit;
    end else if (f3_valid && !f3_marked) begin
      previous_index <= address[10:3];
      previous_way   <= f3_way;
      previous_taken <= any_taken;
      previous_exit  <= exit_slot;
    end
  end

  // The hysteresis write-back of a resteer waits one cycle, and is dropped
  // with its block when the older block at F4 restarts or stops.
  logic        writeback_pending;
  logic [7:0]  writeback_index;
  logic [1:0]  writeback_way;
  logic [17:0] writeback_fields;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= resteer && hysteresis_set;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      writeback_index  <= address[10:3];
      writeback_way    <= f3_way;
      writeback_fields <= f3_nlp_fields[18:1];
    end
  end

  assign writeback = writeback_pending && !restart_pending && !stop_pending && !redirect;
  assign train     = writeback || (find_train && previous_valid);

  // A write-back and a way-find hit never meet
  always_comb begin
    if (writeback_pending) begin
      train_index = writeback_index;
      train_way   = writeback_way;
      train_entry = {writeback_fields, 1'b0, 13'd0};
    end else begin
      train_index = previous_index;
      train_way   = previous_way;
      train_entry = {1'b1, previous_taken, previous_exit, find_address[10:3], find_way, find_address[2:0], 1'b1, 13'd0};
    end
  end

  // ==========================================================================
  // I-TLB request
  // ==========================================================================

  // The block in F3 asks from a register of its own, so the port sees few
  // gates. A block that a way restart or fault stop drops at F3 still asks,
  // and its response is dropped as owed. A request that the I-TLB does not
  // take is withdrawn.
  logic f3_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f3_request <= 1'b0;
    end else begin
      f3_request <= f2_valid && !drop_f1_f2 && !f2_page_mark && !f2_access_mark;
    end
  end

  assign request_from_block = f3_request;
  assign itlb_req_valid     = (request_from_block || find_request) && owed_ok && reset_n;
  assign itlb_req_vpn       = find_address[36:10];
  assign request_accepted   = itlb_req_valid && itlb_req_ready;

  // ==========================================================================
  // F4 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_kept;
    end
  end

  always_ff @(posedge pipe_clk) begin
    f4_page_mark      <= f3_page_mark;
    f4_access_mark    <= f3_access_mark;
    f4_address        <= address;
    f4_next_address   <= next_address;
    f4_pred_taken     <= any_taken;
    f4_pred_slot      <= exit_slot;
    f4_slot_mask      <= slot_mask;
    f4_ftq_id         <= f3_ftq_id;
    f4_history        <= f3_history;
    f4_stack_pointer  <= stack_pointer;
    f4_stack_top      <= stack_top;
    f4_previous_valid <= previous_valid;
    f4_previous_index <= previous_index;
    f4_previous_way   <= previous_way;
    f4_previous_taken <= previous_taken;
    f4_previous_exit  <= previous_exit;
  end

endmodule
