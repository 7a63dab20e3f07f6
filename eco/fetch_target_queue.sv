// ============================================================================
// fetch_target_queue.sv
// Fetch target queue entries, head, tail and checkpoints
// ============================================================================

module fetch_target_queue #(
  parameter int DEPTH = 21
) (
  input  logic        clk,
  input  logic        track_clk,
  input  logic        reset_n,

  // Allocation in the F1 cycle of a block, which takes the tail as its entry
  input  logic        f1_valid,
  input  logic        redirect,
  input  logic [4:0]  redirect_id,
  output logic [4:0]  tail,
  output logic        free,

  // Tail restore, one cycle after the event
  input  logic        f3_valid,
  input  logic [4:0]  f3_id,
  input  logic        f4_valid,
  input  logic [4:0]  f4_id,
  input  logic        resteer_pending,
  input  logic        restart_pending,
  input  logic        stop_pending,
  input  logic        restore,
  input  logic [4:0]  restore_id,
  output logic        restore_allocated,
  output logic [33:0] restore_block,
  output logic [1:0]  restore_way,
  output logic [9:0]  restore_history,
  output logic [3:0]  restore_stack_pointer,
  output logic [36:0] restore_stack_top,

  // Entry written at F3
  input  logic        write,
  input  logic [4:0]  write_id,
  input  logic [33:0] write_block,
  input  logic [1:0]  write_way,
  input  logic [9:0]  write_history,
  input  logic [3:0]  write_stack_pointer,
  input  logic [36:0] write_stack_top,
  input  logic [15:0] write_counters,
  input  logic [3:0]  write_btb_match,
  input  logic [11:0] write_btb_slots,
  input  logic        write_pred_taken,
  input  logic [2:0]  write_pred_slot,
  input  logic [36:0] write_pred_target,

  // Update, which releases the head entry
  input  logic        core_ready,
  input  logic        update_valid,
  output logic        update_ready,
  input  logic        btb_busy,
  input  logic        counter_busy,
  output logic        update,
  output logic [33:0] head_block,
  output logic [9:0]  head_history,
  output logic [15:0] head_counters,
  output logic [3:0]  head_btb_match,
  output logic [11:0] head_btb_slots,
  output logic        head_pred_taken,
  output logic [2:0]  head_pred_slot,
  output logic [36:0] head_pred_target
);

  localparam int ENTRY_WIDTH = $clog2(DEPTH);

  logic [4:0]             head;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] restore_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;

  // Identifiers from DEPTH up name no entry. The read ports take entry 0 for
  // them, so that a read has a value at every input when DEPTH is no power of 2.
  function automatic logic [ENTRY_WIDTH-1:0] entry_of(input logic [4:0] id);
    entry_of = (id < 5'(DEPTH)) ? id[ENTRY_WIDTH-1:0] : '0;
  endfunction

  assign write_entry   = write_id[ENTRY_WIDTH-1:0];
  assign restore_entry = entry_of(restore_id);
  assign head_entry    = entry_of(head);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [33:0] entry_block        [DEPTH];
  logic [1:0]  entry_way          [DEPTH];
  logic [9:0]  entry_history      [DEPTH];
  logic [3:0]  entry_stack_pointer[DEPTH];
  logic [36:0] entry_stack_top    [DEPTH];
  logic [15:0] entry_counters     [DEPTH];
  logic [3:0]  entry_btb_match    [DEPTH];
  logic [11:0] entry_btb_slots    [DEPTH];
  logic        entry_pred_taken   [DEPTH];
  logic [2:0]  entry_pred_slot    [DEPTH];
  logic [36:0] entry_pred_target  [DEPTH];

  always_ff @(posedge track_clk) begin
    if (write) begin
      entry_block[write_entry]         <= write_block;
      entry_way[write_entry]           <= write_way;
      entry_history[write_entry]       <= write_history;
      entry_stack_pointer[write_entry] <= write_stack_pointer;
      entry_stack_top[write_entry]     <= write_stack_top;
      entry_counters[write_entry]      <= write_counters;
      entry_btb_match[write_entry]     <= write_btb_match;
      entry_btb_slots[write_entry]     <= write_btb_slots;
      entry_pred_taken[write_entry]    <= write_pred_taken;
      entry_pred_slot[write_entry]     <= write_pred_slot;
      entry_pred_target[write_entry]   <= write_pred_target;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [4:0] count;
  logic       allocate;
  logic [4:0] restore_distance;
  logic [4:0] restart_distance;
  logic [4:0] resteer_distance;
  logic [4:0] event_f3_id;
  logic [4:0] event_f4_id;

  function automatic logic [4:0] next_id(input logic [4:0] id);
    next_id = (id == 5'(DEPTH - 1)) ? 5'd0 : id + 5'd1;
  endfunction

  function automatic logic [4:0] distance(input logic [4:0] id, input logic [4:0] from);
    distance = (id >= from) ? id - from : id + 5'(DEPTH) - from;
  endfunction

  // Ready falls with the reset input at once
  assign update_ready = core_ready && !btb_busy && !counter_busy && reset_n;
  assign update       = update_valid && update_ready;

  // An update taken at the edge of a redirect that names the head entry
  // trains the predictors at once, but releases the entry one edge later,
  // with the restore that reads it. The restore then finds the entry held,
  // and no later update can meet the delayed release, since the redirect
  // releases every younger entry.
  logic release_held;
  logic release_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_held <= 1'b0;
    end else begin
      release_held <= update && redirect && redirect_id == head;
    end
  end

  assign release_entry = (update && !(redirect && redirect_id == head)) || release_held;

  // A resteer, way restart or fault stop returns the tail one cycle late, from
  // the block identifiers taken at the event. No block issues in between, and
  // the allocation that the event dropped is undone.
  always_ff @(posedge clk) begin
    if (f3_valid) begin
      event_f3_id <= f3_id;
    end
    if (f4_valid) begin
      event_f4_id <= f4_id;
    end
  end

  assign restore_distance = distance(restore_id, head);
  assign restart_distance = distance(event_f4_id, head);
  assign resteer_distance = distance(event_f3_id, head);

  // A block is counted from its issue, because the one in F1 is allocated at
  // the end of that cycle. The allocation of a block dropped in F1 is undone
  // by the restore of its restart, and a redirect drops it at once.
  assign allocate          = f1_valid && !redirect;
  assign free              = count + 5'(f1_valid) < 5'(DEPTH);
  assign restore_allocated = restore_distance < count;

  // Tail and count of a restore, which takes the place of an allocation
  logic       restore_any;
  logic [4:0] restore_tail;
  logic [4:0] restore_count;
  logic [4:0] tail_advanced;
  logic [4:0] count_up;
  logic [4:0] count_down;

  assign tail_advanced = next_id(tail);
  assign count_up      = count + 5'd1;
  assign count_down    = count - 5'd1;

  assign restore_any = (restore && restore_allocated) || restart_pending || stop_pending || resteer_pending;

  // Entries younger than the block kept are released
  always_comb begin
    if (restore && restore_allocated) begin
      restore_tail  = next_id(restore_id);
      restore_count = restore_distance + 5'd1;
    end else if (restart_pending) begin
      restore_tail  = event_f4_id;
      restore_count = restart_distance;
    end else if (stop_pending) begin
      restore_tail  = next_id(event_f4_id);
      restore_count = restart_distance + 5'd1;
    end else begin
      restore_tail  = next_id(event_f3_id);
      restore_count = resteer_distance + 5'd1;
    end
  end

  // The release and the redirect come late in the cycle, so they make the
  // last selects.
  logic [4:0] tail_held;
  logic [4:0] count_held;
  logic [4:0] count_held_down;
  logic       grow;

  assign tail_held       = restore_any ? restore_tail : tail;
  assign count_held      = restore_any ? restore_count : count;
  assign count_held_down = restore_any ? restore_count - 5'd1 : count_down;
  assign grow            = allocate && !restore_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head  <= 5'd0;
      tail  <= 5'd0;
      count <= 5'd0;
    end else begin
      if (release_entry) begin
        head <= next_id(head);
      end
      tail <= grow ? tail_advanced : tail_held;
      if (grow) begin
        count <= release_entry ? count : count_up;
      end else begin
        count <= release_entry ? count_held_down : count_held;
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign restore_block         = entry_block[restore_entry];
  assign restore_way           = entry_way[restore_entry];
  assign restore_history       = entry_history[restore_entry];
  assign restore_stack_pointer = entry_stack_pointer[restore_entry];
  assign restore_stack_top     = entry_stack_top[restore_entry];

  assign head_block       = entry_block[head_entry];
  assign head_history     = entry_history[head_entry];
  assign head_counters    = entry_counters[head_entry];
  assign head_btb_match   = entry_btb_match[head_entry];
  assign head_btb_slots   = entry_btb_slots[head_entry];
  assign head_pred_taken  = entry_pred_taken[head_entry];
  assign head_pred_slot   = entry_pred_slot[head_entry];
  assign head_pred_target = entry_pred_target[head_entry];

endmodule
