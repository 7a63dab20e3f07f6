// ============================================================================
// next_select.sv
// F0 select, restart, refill and sweep sequencing
// ============================================================================

module next_select (
  input  logic        clk,
  input  logic        reset_n,

  // Controls
  input  logic        fetch_enable,
  input  logic        nlp_enable,
  input  logic        flush_start,
  output logic        flush_done,
  output logic        core_ready,

  // Branch unit redirect
  input  logic        redirect_valid,
  output logic        redirect_ready,
  input  logic [4:0]  redirect_ftq_id,
  input  logic [2:0]  redirect_slot,
  input  logic        redirect_taken,
  input  logic        redirect_call,
  input  logic        redirect_return,
  output logic        redirect,

  // Redirect restore, one cycle later
  output logic        restore,
  output logic [4:0]  restore_id,
  output logic [2:0]  restore_slot,
  output logic        restore_taken,
  output logic        restore_call,
  output logic        restore_return,
  input  logic        restore_allocated,
  input  logic [9:0]  restore_history,

  // Pipeline events
  input  logic        resteer,
  input  logic [9:0]  resteer_history,
  input  logic        verify_restart,
  input  logic        verify_stop,
  input  logic [9:0]  f4_history,
  output logic        resteer_pending,
  output logic        restart_pending,
  output logic        stop_pending,

  // Credits and stalls
  input  logic        f2_valid,
  input  logic        f3_valid,
  input  logic        f4_valid,
  input  logic [2:0]  queue_count,
  input  logic        decode_valid,
  input  logic        dec_ready,
  input  logic        ftq_free,
  input  logic        btb_gap,
  input  logic        counter_gap,

  // F1 block
  output logic        f1_valid,
  output logic [7:0]  f1_index,
  output logic [1:0]  f1_way,
  output logic [9:0]  f1_history,
  output logic        f1_page_mark,
  output logic        f1_access_mark,
  output logic        f1_found_mark,
  input  logic [31:0] nlp_entry,

  // NLP write buffer
  input  logic        nlp_buffer_full,
  input  logic [7:0]  nlp_buffer_index,
  input  logic [1:0]  nlp_buffer_way,
  output logic        nlp_buffer_write,

  // Loop macros
  output logic        loop_access,
  output logic [3:0]  data_enable,
  output logic        data_write,
  output logic [7:0]  data_index,
  output logic [1:0]  tag_enable,
  output logic        tag_write,
  output logic [6:0]  tag_index,
  output logic [1:0]  tag_operation,
  output logic [3:0]  nlp_macro_enable,
  output logic        nlp_write,
  output logic        nlp_clear,
  output logic [7:0]  nlp_clear_index,
  output logic [7:0]  nlp_index,

  // Way-find
  input  logic [36:0] find_address,
  output logic        find_request,
  output logic        find_compare,
  output logic        tags_fresh,
  output logic        find_cancel,
  output logic        find_train,
  input  logic        request_accepted,
  input  logic        find_ready,
  input  logic        find_stale,
  input  logic        find_hit,
  input  logic [1:0]  find_way,
  input  logic        itlb_resp_fault,
  input  logic [27:0] itlb_resp_ppn,
  input  logic [1:0]  find_victim,

  // Refill
  output logic        refill_start,
  output logic        rfl_req_valid,
  input  logic        rfl_req_ready,
  output logic [33:0] rfl_req_paddr,
  input  logic        rfl_beat_valid,
  output logic        rfl_beat_ready,
  input  logic        rfl_beat_error,
  output logic        beat_accept,
  output logic        refill_beats,
  output logic [1:0]  refill_way,
  output logic        install_valid,
  output logic [27:0] install_tag,

  // Predictor sweep
  output logic        sweep_predictors,
  output logic [7:0]  sweep_index,

  output logic        count_resteer,
  output logic        count_redirect,
  output logic        count_miss
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [2:0] STOP         = 3'd0;
  localparam logic [2:0] RUN          = 3'd1;
  localparam logic [2:0] FIND_REQUEST = 3'd2;
  localparam logic [2:0] FIND_COMPARE = 3'd3;
  localparam logic [2:0] WAIT_REFILL  = 3'd4;
  localparam logic [2:0] FAULT_ISSUE  = 3'd5;

  // Every refill step that takes the tag macros has bit 2 set, and every
  // write of a tag word bit 0 as well.
  localparam logic [2:0] REFILL_IDLE      = 3'b000;
  localparam logic [2:0] BEATS            = 3'b001;
  localparam logic [2:0] INVALIDATE_READ  = 3'b100;
  localparam logic [2:0] INVALIDATE_WRITE = 3'b101;
  localparam logic [2:0] INSTALL_READ     = 3'b110;
  localparam logic [2:0] INSTALL_WRITE    = 3'b111;

  localparam logic [1:0] TAG_CLEAR      = 2'd0;
  localparam logic [1:0] TAG_INVALIDATE = 2'd1;
  localparam logic [1:0] TAG_INSTALL    = 2'd2;

  logic [2:0]  state;
  logic        requesting;
  logic [2:0]  refill_state;
  logic        drop;

  // ==========================================================================
  // Redirect
  // ==========================================================================

  assign redirect_ready = core_ready && reset_n;
  assign redirect       = redirect_valid && redirect_ready;

  // History, return stack and FTQ tail are restored from the entry one cycle
  // after the redirect, which is before any block of the new stream issues.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore <= 1'b0;
    end else begin
      restore <= redirect;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect) begin
      restore_id     <= redirect_ftq_id;
      restore_slot   <= redirect_slot;
      restore_taken  <= redirect_taken;
      restore_call   <= redirect_call;
      restore_return <= redirect_return;
    end
  end

  // A way restart or fault stop at F4 takes effect one cycle later, from a
  // register, which keeps the late I-TLB response away from the restart
  // logic. Every event that restarts or stops fetch drops the blocks behind it.
  assign drop        = redirect || restart_pending || stop_pending || resteer;
  assign find_cancel = drop;

  // Restores that nothing reads before the next cycle take the registered
  // event, away from the late F3 check.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resteer_pending <= 1'b0;
      restart_pending <= 1'b0;
      stop_pending    <= 1'b0;
    end else begin
      resteer_pending <= resteer;
      restart_pending <= verify_restart;
      stop_pending    <= verify_stop;
    end
  end

  // ==========================================================================
  // Write cycles
  // ==========================================================================

  logic        beat_pending;
  logic        beat_number;
  logic [6:0]  refill_set;
  logic        sweep_active;
  logic        sweep_initial;
  logic [7:0]  sweep_count;
  logic        refill_tag_cycle;
  logic        refill_nlp_cycle;
  logic        refill_cycle;
  logic        sweep_cycle;
  logic        nlp_write_cycle;
  logic        write_cycle;

  // Refill steps take the loop arrays first, then the sweep, then a waiting
  // NLP training. F0 loses every such cycle.
  assign refill_tag_cycle = refill_state[2];
  assign refill_nlp_cycle = refill_state[2:1] == 2'b10;
  assign refill_cycle     = refill_tag_cycle || beat_pending;
  assign sweep_cycle      = sweep_active && !refill_cycle;
  assign nlp_write_cycle  = nlp_buffer_full && !refill_cycle && !sweep_cycle;
  assign write_cycle      = refill_cycle || sweep_cycle || nlp_write_cycle;
  assign nlp_buffer_write = nlp_write_cycle;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [2:0] stage_count;
  logic [3:0] credits_used;
  logic       credit_ok;
  logic       credit_hint;

  assign stage_count  = 3'(f1_valid) + 3'(f2_valid) + 3'(f3_valid) + 3'(f4_valid);
  assign credits_used = 4'(stage_count) + 4'(queue_count) + 4'(decode_valid && !dec_ready);
  assign credit_ok    = credits_used < 4'd5;

  // The arrays are not read while the queue and the decode register are both
  // full, which keeps them idle while decode stalls. Fetch resumes one cycle
  // after decode takes a block.
  assign credit_hint = !(queue_count == 3'd4 && decode_valid);

  // ==========================================================================
  // F0 position
  // ==========================================================================

  logic        saved_valid;
  logic        saved_found;
  logic [7:0]  saved_index;
  logic [1:0]  saved_way;
  logic [9:0]  saved_history;
  logic [9:0]  restart_history;
  logic [7:0]  find_index;
  logic [7:0]  successor_index;
  logic [1:0]  successor_way;
  logic [9:0]  successor_history;
  logic [7:0]  other_index;
  logic [1:0]  other_way;
  logic        in_run;
  logic        run_read;
  logic        use_nlp;
  logic        tags_busy;
  logic        find_tag_read;
  logic        find_all_read;

  assign find_index = find_address[10:3];
  assign in_run     = state == RUN;

  // Successor of the F1 block, saved when F0 does not issue
  assign successor_index   = nlp_enable ? nlp_entry[26:19] : f1_index + 8'd1;
  assign successor_way     = nlp_enable ? nlp_entry[18:17] : f1_way;
  assign successor_history = {f1_history[8:0], nlp_enable && nlp_entry[31] && nlp_entry[30]};

  // Position that does not come from the NLP read data
  assign other_index = saved_valid ? saved_index : f1_index + 8'd1;
  assign other_way   = saved_valid ? saved_way : f1_way;

  assign run_read = in_run
                 && (saved_valid || f1_valid)
                 && fetch_enable
                 && !write_cycle
                 && !btb_gap
                 && !counter_gap
                 && ftq_free
                 && credit_hint;

  // Select of the last 2:1 stage, from registers only
  assign use_nlp = in_run && f1_valid && !saved_valid && nlp_enable && !write_cycle;

  // The way-find reads the tags in every cycle that no refill tag step or
  // sweep takes, and asks the I-TLB only outside a sweep. A response that
  // finds the tags stale, after a refill tag step, is requested again.
  assign tags_busy     = refill_tag_cycle || sweep_active;
  assign find_tag_read = (state == FIND_REQUEST || state == FIND_COMPARE) && !tags_busy;
  assign find_all_read = state == FIND_COMPARE && !write_cycle;
  assign find_request  = requesting && !sweep_active;

  // ==========================================================================
  // Loop macro pins
  // ==========================================================================

  logic [7:0] data_other_index;
  logic [6:0] tag_other_index;
  logic [7:0] nlp_other_index;

  // Data
  always_comb begin
    if (beat_pending) begin
      data_other_index = {refill_set, beat_number};
    end else if (find_all_read) begin
      data_other_index = find_index;
    end else begin
      data_other_index = other_index;
    end
  end

  assign data_write = beat_pending;
  assign data_index = use_nlp ? nlp_entry[26:19] : data_other_index;

  for (genvar w = 0; w < 4; w++) begin : g_data_enable
    logic other_enable;

    assign other_enable   = beat_pending ? refill_way == 2'(w) : (find_all_read || (run_read && other_way == 2'(w)));
    assign data_enable[w] = use_nlp ? (run_read && nlp_entry[18:17] == 2'(w)) : other_enable;
  end

  // Tags
  always_comb begin
    if (refill_tag_cycle) begin
      tag_other_index = refill_set;
    end else if (sweep_cycle) begin
      tag_other_index = sweep_count[6:0];
    end else if (find_tag_read) begin
      tag_other_index = find_index[7:1];
    end else begin
      tag_other_index = other_index[7:1];
    end
  end

  always_comb begin
    if (sweep_cycle) begin
      tag_operation = TAG_CLEAR;
    end else if (refill_state == INSTALL_WRITE) begin
      tag_operation = TAG_INSTALL;
    end else begin
      tag_operation = TAG_INVALIDATE;
    end
  end

  assign tag_write = (refill_state[2] && refill_state[0]) || sweep_cycle;
  assign tag_index = use_nlp ? nlp_entry[26:20] : tag_other_index;

  for (genvar m = 0; m < 2; m++) begin : g_tag_enable
    logic other_enable;

    assign other_enable  = refill_tag_cycle ? refill_way[1] == 1'(m)
                                            : (sweep_cycle || find_tag_read || (run_read && other_way[1] == 1'(m)));
    assign tag_enable[m] = use_nlp ? (run_read && nlp_entry[18] == 1'(m)) : other_enable;
  end

  // NLP
  always_comb begin
    if (refill_nlp_cycle) begin
      nlp_other_index = {refill_set, refill_state == INVALIDATE_WRITE};
    end else if (sweep_cycle) begin
      nlp_other_index = sweep_count;
    end else if (nlp_write_cycle) begin
      nlp_other_index = nlp_buffer_index;
    end else if (find_all_read) begin
      nlp_other_index = find_index;
    end else begin
      nlp_other_index = other_index;
    end
  end

  assign nlp_write = refill_nlp_cycle || sweep_cycle || nlp_write_cycle;
  assign nlp_clear = refill_nlp_cycle || sweep_cycle;

  // Index of a cleared entry, from registers, for its sequential position
  assign nlp_clear_index = refill_nlp_cycle ? {refill_set, refill_state == INVALIDATE_WRITE} : sweep_count;
  assign nlp_index = use_nlp ? nlp_entry[26:19] : nlp_other_index;

  for (genvar w = 0; w < 4; w++) begin : g_nlp_enable
    logic other_enable;

    always_comb begin
      if (refill_nlp_cycle) begin
        other_enable = refill_way == 2'(w);
      end else if (sweep_cycle) begin
        other_enable = 1'b1;
      end else if (nlp_write_cycle) begin
        other_enable = nlp_buffer_way == 2'(w);
      end else begin
        other_enable = find_all_read || (run_read && other_way == 2'(w));
      end
    end

    assign nlp_macro_enable[w] = use_nlp ? (run_read && nlp_entry[18:17] == 2'(w)) : other_enable;
  end

  assign loop_access = write_cycle || run_read || find_tag_read;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic can_issue;
  logic issue;
  logic issue_run;
  logic issue_find;
  logic issue_fault;
  logic find_hit_now;
  logic find_miss_now;
  logic find_fault_now;
  logic fault_page;

  assign find_hit_now   = find_ready && !find_stale && !itlb_resp_fault && find_hit;
  assign find_miss_now  = find_ready && !find_stale && !itlb_resp_fault && !find_hit;
  assign find_fault_now = find_ready && !find_stale && itlb_resp_fault;

  assign can_issue   = fetch_enable && !btb_gap && !counter_gap && ftq_free && credit_ok;
  assign issue_run   = run_read && credit_ok;
  assign issue_find  = find_hit_now && find_all_read && can_issue;
  assign issue_fault = state == FAULT_ISSUE && can_issue;
  assign issue       = (issue_run || issue_find || issue_fault) && !drop;
  assign find_train  = find_hit_now && !drop;

  // ==========================================================================
  // F1 registers
  // ==========================================================================

  // The fields load in every cycle from a select of registers, and only the
  // valid bit waits for the late issue decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= issue;
    end
  end

  // A block that a way-find hit issues, at once or from the saved position,
  // is marked. Its page was translated and its tags compared by the
  // way-find, so F4 delivers it without the answer to its own request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f1_index       <= 8'd0;
      f1_way         <= 2'd0;
      f1_history     <= 10'd0;
      f1_page_mark   <= 1'b0;
      f1_access_mark <= 1'b0;
      f1_found_mark  <= 1'b0;
    end else begin
      f1_page_mark   <= state == FAULT_ISSUE && fault_page;
      f1_access_mark <= state == FAULT_ISSUE && !fault_page;
      f1_found_mark  <= in_run ? saved_valid && saved_found : find_compare;
      if (in_run && saved_valid) begin
        f1_index   <= saved_index;
        f1_way     <= saved_way;
        f1_history <= saved_history;
      end else if (in_run) begin
        f1_index   <= successor_index;
        f1_way     <= successor_way;
        f1_history <= successor_history;
      end else begin
        f1_index   <= find_index;
        f1_way     <= find_compare ? find_way : 2'd0;
        f1_history <= restart_history;
      end
    end
  end

  // ==========================================================================
  // Saved position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saved_valid <= 1'b0;
    end else if (drop) begin
      saved_valid <= 1'b0;
    end else if (in_run && (saved_valid || f1_valid)) begin
      saved_valid <= !issue_run;
    end else if (find_hit_now) begin
      saved_valid <= !issue_find;
    end
  end

  // The position loads from a select of registers, and only the valid bit
  // waits for the late hit and issue decisions.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saved_index   <= 8'd0;
      saved_way     <= 2'd0;
      saved_history <= 10'd0;
    end else if (in_run && !saved_valid && f1_valid) begin
      saved_index   <= successor_index;
      saved_way     <= successor_way;
      saved_history <= successor_history;
    end else if (find_compare) begin
      saved_index   <= find_index;
      saved_way     <= find_way;
      saved_history <= restart_history;
    end
  end

  // A way-find hit that waits here for a credit keeps its mark only while no
  // tag is written, so that the block's own tag read still matches the
  // way-find's compare when it is issued.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saved_found <= 1'b0;
    end else if (find_compare) begin
      saved_found <= !tag_write;
    end else begin
      saved_found <= saved_found && saved_valid && !tag_write;
    end
  end

  // ==========================================================================
  // Restart sequence
  // ==========================================================================

  logic refill_owed;
  logic refill_error;
  logic miss_start;

  logic [2:0] state_next;
  logic       fault_page_next;

  always_comb begin
    state_next      = state;
    fault_page_next = fault_page;
    if (redirect) begin
      state_next = FIND_REQUEST;
    end else if (stop_pending) begin
      state_next = STOP;
    end else if (restart_pending || resteer) begin
      state_next = FIND_REQUEST;
    end else begin
      case (state)
        FIND_REQUEST: begin
          if (request_accepted) begin
            state_next = FIND_COMPARE;
          end
        end
        FIND_COMPARE: begin
          if (find_ready && find_stale) begin
            state_next = FIND_REQUEST;
          end else if (find_fault_now) begin
            state_next      = FAULT_ISSUE;
            fault_page_next = 1'b1;
          end else if (find_hit_now) begin
            state_next = RUN;
          end else if (find_miss_now) begin
            state_next = WAIT_REFILL;
          end
        end
        WAIT_REFILL: begin
          if (refill_state == REFILL_IDLE && !refill_start) begin
            if (refill_owed && refill_error) begin
              state_next      = FAULT_ISSUE;
              fault_page_next = 1'b0;
            end else begin
              state_next = FIND_REQUEST;
            end
          end
        end
        FAULT_ISSUE: begin
          if (issue_fault) begin
            state_next = STOP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The request state has a register of its own for the I-TLB port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= STOP;
      fault_page <= 1'b0;
      requesting <= 1'b0;
    end else begin
      state      <= state_next;
      fault_page <= fault_page_next;
      requesting <= state_next == FIND_REQUEST;
    end
  end

  assign find_compare = state == FIND_COMPARE;

  // Tags read at the find index in the cycle before
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tags_fresh <= 1'b0;
    end else begin
      tags_fresh <= find_tag_read && !drop;
    end
  end

  // History of the restarted block, set one cycle after the event
  logic [9:0] event_f3_history;
  logic [9:0] event_f4_history;

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      event_f3_history <= resteer_history;
    end
    if (f4_valid) begin
      event_f4_history <= f4_history;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_history <= 10'd0;
    end else if (restore && restore_allocated) begin
      restart_history <= {restore_history[8:0], restore_taken};
    end else if (restart_pending) begin
      restart_history <= event_f4_history;
    end else if (resteer_pending) begin
      restart_history <= event_f3_history;
    end
  end

  // ==========================================================================
  // Refill sequence
  // ==========================================================================

  logic        request_pending;
  logic        beat_count;
  logic        refill_flushed;
  logic [5:0]  refill_line;
  logic [27:0] refill_ppn;
  logic        flush_accept;

  // One line is outstanding at a time, and a way-find miss while it runs
  // waits for its end and looks up again. A miss starts its refill in the next
  // cycle, from a register. A miss in the cycle of a redirect still starts its
  // refill, and the redirect cancels only the restart owed at its end.
  assign miss_start = find_miss_now && refill_state == REFILL_IDLE && !refill_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_start <= 1'b0;
    end else begin
      refill_start <= miss_start;
    end
  end

  assign flush_accept = flush_start && !sweep_active && core_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_state    <= REFILL_IDLE;
      request_pending <= 1'b0;
      beat_pending    <= 1'b0;
      beat_count      <= 1'b0;
      refill_error    <= 1'b0;
      refill_flushed  <= 1'b0;
      refill_owed     <= 1'b0;
    end else begin
      beat_pending <= beat_accept;

      if (refill_start) begin
        request_pending <= 1'b1;
      end else if (rfl_req_ready) begin
        request_pending <= 1'b0;
      end

      if (refill_start) begin
        refill_error <= 1'b0;
      end else if (beat_accept && rfl_beat_error) begin
        refill_error <= 1'b1;
      end

      if (refill_start) begin
        refill_flushed <= 1'b0;
      end else if (flush_accept && refill_state != REFILL_IDLE) begin
        refill_flushed <= 1'b1;
      end

      // The restart is owed from the miss itself, so that a drop in the miss
      // cycle cancels it.
      if (drop) begin
        refill_owed <= 1'b0;
      end else if (miss_start) begin
        refill_owed <= 1'b1;
      end

      if (beat_accept) begin
        beat_count <= !beat_count;
      end

      case (refill_state)
        REFILL_IDLE: begin
          if (refill_start) begin
            refill_state <= INVALIDATE_READ;
          end
        end
        INVALIDATE_READ: begin
          refill_state <= INVALIDATE_WRITE;
        end
        INVALIDATE_WRITE: begin
          refill_state <= BEATS;
        end
        BEATS: begin
          if (beat_accept && beat_count) begin
            refill_state <= INSTALL_READ;
          end
        end
        INSTALL_READ: begin
          refill_state <= INSTALL_WRITE;
        end
        default: begin
          refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  // The record follows the way-find while no line is outstanding, and holds
  // from the refill start on.
  always_ff @(posedge clk) begin
    if (refill_state == REFILL_IDLE && find_compare) begin
      refill_set  <= find_index[7:1];
      refill_line <= find_address[9:4];
      refill_ppn  <= itlb_resp_ppn;
      refill_way  <= find_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_number <= beat_count;
    end
  end

  // Beats are taken in the beat step once the memory side has the request.
  // The register holds that condition for the next cycle.
  logic beats_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_open <= 1'b0;
    end else begin
      beats_open <= (refill_state == INVALIDATE_WRITE || (refill_state == BEATS && !(beat_accept && beat_count)))
                 && !(request_pending && !rfl_req_ready);
    end
  end

  assign rfl_req_valid  = request_pending && reset_n;
  assign rfl_req_paddr  = {refill_ppn, refill_line};
  assign rfl_beat_ready = beats_open && reset_n;
  assign beat_accept    = rfl_beat_valid && rfl_beat_ready;
  assign refill_beats   = refill_state == BEATS;
  assign install_valid  = !refill_error && !refill_flushed;
  assign install_tag    = refill_ppn;

  // ==========================================================================
  // Initialisation and flush sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active  <= 1'b1;
      sweep_initial <= 1'b1;
      sweep_count   <= 8'd0;
      core_ready    <= 1'b0;
      flush_done    <= 1'b0;
    end else begin
      flush_done <= sweep_cycle && sweep_count == 8'd255 && !sweep_initial;
      if (sweep_cycle) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'd255) begin
          sweep_active <= 1'b0;
          core_ready   <= 1'b1;
        end
      end else if (flush_accept) begin
        sweep_active  <= 1'b1;
        sweep_initial <= 1'b0;
      end
    end
  end

  assign sweep_predictors = sweep_cycle && sweep_initial;
  assign sweep_index      = sweep_count;

  // ==========================================================================
  // Event counts
  // ==========================================================================

  // A resteer counts once the older block at F4 has passed
  assign count_resteer = resteer_pending && !restart_pending && !stop_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_redirect <= 1'b0;
      count_miss     <= 1'b0;
    end else begin
      count_redirect <= redirect;
      count_miss     <= rfl_req_valid && rfl_req_ready;
    end
  end

endmodule
