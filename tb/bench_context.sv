// ============================================================================
// bench_context.sv
// Settings and counts shared by the bench agents
// ============================================================================

`timescale 1ns / 1ps

package bench_context;

  import fetch_model::*;

  // Outputs of the AHB master and the fabric reset change this long after
  // a rising edge of hclk.
  localparam real AHB_HOLD_NS = 0.1;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  localparam bit [5:0] REGISTER_CTRL     = 6'h00;
  localparam bit [5:0] REGISTER_FLUSH    = 6'h04;
  localparam bit [5:0] REGISTER_STATUS   = 6'h08;
  localparam bit [5:0] REGISTER_BLOCKS   = 6'h10;
  localparam bit [5:0] REGISTER_RESTEERS = 6'h14;
  localparam bit [5:0] REGISTER_REDIRECT = 6'h18;
  localparam bit [5:0] REGISTER_MISSES   = 6'h1C;

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  class ready_pattern;
    int percent;
    int longest_gap;
    int gap_left;

    function new(int percent = 100, int longest_gap = 1);
      this.percent     = percent;
      this.longest_gap = longest_gap;
      gap_left         = 0;
    endfunction

    function void set(int percent, int longest_gap = 1);
      this.percent     = percent;
      this.longest_gap = longest_gap;
      gap_left         = 0;
    endfunction

    function bit next(random_source random);
      if (gap_left > 0) begin
        gap_left--;
        return 1'b0;
      end
      if (random.chance(percent))
        return 1'b1;
      gap_left = random.range(1, longest_gap) - 1;
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Walk record
  // ==========================================================================

  typedef struct {
    longint unsigned accepted;
    longint unsigned due;
    vpn_t            vpn;
  } walk_record_t;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  class fetch_bench;

    // Run
    string           test_name;
    real             period_ns;
    longint unsigned cycle;
    bit              failed;
    bit [63:0]       seed_value;
    int unsigned     seed_count;
    random_source    random;
    program_image    image;
    fetch_path       path;
    pc_t             start_pc;

    // Decode
    ready_pattern    decode_ready;
    bit              decode_stall;

    // Branch unit
    int              resolve_delay_min;
    int              resolve_delay_max;
    int              commit_delay_min;
    int              commit_delay_max;
    int              out_of_order_percent;
    bit              strict_predictions;
    bit              inject_pending;
    pc_t             inject_pc;
    bit              inject_timed;
    bit              inject_after_valid;
    block_t          inject_after;
    bit              progress_watch;
    pc_t             trap_handlers [$];
    int              interrupt_percent;
    bit              drop_trap_updates;
    pc_t             current_pc;
    bit              path_active;
    bit              redirect_waiting;
    bit              same_edge;
    int              full_queue_percent;
    int              wrap_interrupt_percent;
    int              younger_before_pair_percent;

    // I-TLB
    ready_pattern    itlb_ready;
    int              walk_latency_min;
    int              walk_latency_max;
    int              warm_hits_min;
    int              warm_hits_max;
    walk_record_t    walk_records [$];
    int              fixed_walk_latency;

    // Refill
    ready_pattern    refill_ready;
    int              beat_latency_min;
    int              beat_latency_max;
    int              beat_gap_max;
    int              beat_credit;
    int              error_beat [line_t];
    bit              error_seen [line_t];
    bit              single_request [line_t];
    bit              keep_line_in_reset;

    // Resets
    bit              hold_valids_in_reset;

    // FTQ depth and occupancy of the part
    int              expected_ftq_depth;
    int              ftq_depth;
    int              ftq_most_held;

    // Counts since the core reset
    longint unsigned blocks_taken;
    longint unsigned redirects_taken;
    longint unsigned updates_taken;
    longint unsigned miss_requests;
    longint unsigned itlb_requests;
    longint unsigned instructions;
    longint unsigned mispredictions;
    longint unsigned update_wait_cycles;
    longint unsigned page_faults;
    longint unsigned access_faults;
    longint unsigned timed_redirects;
    longint unsigned younger_redirects;
    longint unsigned back_to_back_redirects;
    longint unsigned walks;
    longint unsigned redirects_in_walks;
    longint unsigned page_fault_traps;
    longint unsigned access_fault_traps;
    longint unsigned interrupts;
    longint unsigned activity_cycle;
    longint unsigned progress_cycle;
    int unsigned     line_requests [line_t];
    bit              ppn_translated [ppn_t];
    bit              refill_outstanding;
    line_t           outstanding_line;
    line_t           first_line;
    int              beats_taken;

    // Counts of the part, kept across its core resets
    longint unsigned same_edge_traps;
    longint unsigned same_edge_mispredictions;
    longint unsigned same_edge_younger;
    longint unsigned same_edge_wraps;
    longint unsigned same_edge_full;
    longint unsigned same_edge_waited;
    longint unsigned same_edge_after_younger;
    longint unsigned same_edge_resets;
    longint unsigned same_edge_late_resets;
    longint unsigned same_edge_cycle;
    longint unsigned trained_jumps;

    function new();
      test_name          = "";
      period_ns          = 1.176;
      cycle              = 0;
      failed             = 1'b0;
      seed_value         = 1;
      seed_count         = 0;
      expected_ftq_depth = 0;
      random             = new(1);
      decode_ready       = new();
      itlb_ready         = new();
      refill_ready       = new();
      set_defaults();
    endfunction

    // Program, settings and counts of a run, or of the next part of one
    function void set_defaults();
      image                = new();
      path                 = new(image);
      decode_ready.set(100);
      itlb_ready.set(100);
      refill_ready.set(100);
      decode_stall         = 1'b0;
      resolve_delay_min    = 1;
      resolve_delay_max    = 4;
      commit_delay_min     = 1;
      commit_delay_max     = 6;
      out_of_order_percent = 0;
      strict_predictions   = 1'b0;
      inject_pending       = 1'b0;
      inject_timed         = 1'b0;
      inject_after_valid   = 1'b0;
      inject_after         = '0;
      progress_watch       = 1'b1;
      path_active          = 1'b0;
      redirect_waiting     = 1'b0;
      interrupt_percent    = 0;
      drop_trap_updates    = 1'b0;
      same_edge            = 1'b0;
      full_queue_percent   = 0;
      wrap_interrupt_percent = 0;
      younger_before_pair_percent = 0;
      fixed_walk_latency   = 0;
      walk_latency_min     = 3;
      walk_latency_max     = 12;
      warm_hits_min        = 4;
      warm_hits_max        = 24;
      beat_latency_min     = 4;
      beat_latency_max     = 12;
      beat_gap_max         = 2;
      beat_credit          = -1;
      keep_line_in_reset   = 1'b0;
      hold_valids_in_reset = 1'b0;
      ftq_depth            = 0;
      ftq_most_held        = 0;
      trap_handlers.delete();
      error_beat.delete();
      single_request.delete();
      ppn_translated.delete();
      same_edge_traps          = 0;
      same_edge_mispredictions = 0;
      same_edge_younger        = 0;
      same_edge_wraps          = 0;
      same_edge_full           = 0;
      same_edge_waited         = 0;
      same_edge_after_younger  = 0;
      same_edge_resets         = 0;
      same_edge_late_resets    = 0;
      same_edge_cycle          = 0;
      trained_jumps            = 0;
      clear_counts();
    endfunction

    function void seed(bit [63:0] value);
      seed_value = value;
      random     = new(value);
      seed_count++;
    endfunction

    // Each agent draws from a generator of its own, so the order in which a
    // simulator runs the processes of one edge changes nothing. An agent
    // takes a new generator at the first reset after each seed.
    function random_source agent_random(int agent);
      random_source source;
      source = new(seed_value ^ (64'(agent) << 40));
      return source;
    endfunction

    function void clear_counts();
      blocks_taken       = 0;
      redirects_taken    = 0;
      updates_taken      = 0;
      miss_requests      = 0;
      itlb_requests      = 0;
      instructions       = 0;
      mispredictions     = 0;
      update_wait_cycles = 0;
      page_faults        = 0;
      access_faults      = 0;
      timed_redirects    = 0;
      younger_redirects  = 0;
      back_to_back_redirects = 0;
      walks              = 0;
      redirects_in_walks = 0;
      page_fault_traps   = 0;
      access_fault_traps = 0;
      interrupts         = 0;
      activity_cycle     = cycle;
      progress_cycle     = cycle;
      refill_outstanding = 1'b0;
      beats_taken        = 0;
      line_requests.delete();
      error_seen.delete();
      walk_records.delete();
    endfunction

    // A redirect taken at this edge meets a walk when a walk request for
    // another page was taken 2 to 10 edges earlier and is still unanswered.
    function bit walk_owed_elsewhere(vpn_t vpn);
      while (walk_records.size() > 0 && walk_records[0].accepted + 10 < cycle)
        void'(walk_records.pop_front());
      foreach (walk_records[index])
        if (walk_records[index].accepted + 2 <= cycle && walk_records[index].due > cycle
            && walk_records[index].vpn != vpn)
          return 1'b1;
      return 1'b0;
    endfunction

    // The depth is learnt again after each core reset, and must not change.
    function void depth_learnt(int depth);
      if (ftq_depth != 0 && depth != ftq_depth)
        fail($sformatf("FTQ depth %0d learnt after a core reset, %0d before", depth, ftq_depth));
      ftq_depth = depth;
      if (expected_ftq_depth != 0 && depth != expected_ftq_depth)
        fail($sformatf("FTQ depth %0d learnt, %0d expected", depth, expected_ftq_depth));
    endfunction

    function void fail(string message);
      if (!failed)
        $display("BENCH FAIL: %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
      failed = 1'b1;
      $finish;
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction
  endclass

  fetch_bench bench = new();

endpackage
