// ============================================================================
// ifu.sv
// Instruction fetch unit top level
// ============================================================================

module ifu #(
  parameter int FTQ_DEPTH = 21
) (
  // Clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Decode out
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

  // Branch unit redirect
  input  logic         bru_redirect_valid,
  output logic         bru_redirect_ready,
  input  logic [36:0]  bru_redirect_pc,
  input  logic [4:0]   bru_redirect_ftq_id,
  input  logic [2:0]   bru_redirect_slot,
  input  logic         bru_redirect_taken,
  input  logic         bru_redirect_call,
  input  logic         bru_redirect_ret,

  // Branch unit update
  input  logic         bru_update_valid,
  output logic         bru_update_ready,
  input  logic [7:0]   bru_update_cond_mask,
  input  logic [7:0]   bru_update_taken_mask,
  input  logic         bru_update_exit_valid,
  input  logic [2:0]   bru_update_exit_slot,
  input  logic [1:0]   bru_update_exit_kind,
  input  logic [36:0]  bru_update_target,

  // I-TLB
  output logic         itlb_req_valid,
  input  logic         itlb_req_ready,
  output logic [26:0]  itlb_req_vpn,
  input  logic         itlb_resp_valid,
  input  logic [27:0]  itlb_resp_ppn,
  input  logic         itlb_resp_fault,

  // Refill
  output logic         rfl_req_valid,
  input  logic         rfl_req_ready,
  output logic [33:0]  rfl_req_paddr,
  input  logic         rfl_beat_valid,
  output logic         rfl_beat_ready,
  input  logic [255:0] rfl_beat_data,
  input  logic         rfl_beat_error,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [3:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic hreset_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (hreset_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Controls
  logic         fetch_enable;
  logic         nlp_enable;
  logic         bpred_enable;
  logic         flush_start;
  logic         flush_done;
  logic         core_ready;
  logic         count_block;
  logic         count_resteer;
  logic         count_redirect;
  logic         count_miss;

  // Events
  logic         redirect;
  logic         resteer;
  logic [9:0]   resteer_history;
  logic         verify_deliver;
  logic         verify_restart;
  logic         verify_stop;
  logic         verify_page_fault;
  logic         resteer_pending;
  logic         restart_pending;
  logic         stop_pending;

  // Redirect restore
  logic         restore;
  logic [4:0]   restore_id;
  logic [2:0]   restore_slot;
  logic         restore_taken;
  logic         restore_call;
  logic         restore_return;
  logic         restore_allocated;
  logic [33:0]  restore_block;
  logic [1:0]   restore_way;
  logic [9:0]   restore_history;
  logic [3:0]   restore_stack_pointer;
  logic [36:0]  restore_stack_top;

  // F1
  logic         f1_valid;
  logic [7:0]   f1_index;
  logic [1:0]   f1_way;
  logic [9:0]   f1_history;
  logic         f1_page_mark;
  logic         f1_access_mark;
  logic         f1_found_mark;
  logic [31:0]  nlp_entry;

  // F2 and F3
  logic         f2_valid;
  logic         f3_valid;
  logic [255:0] f2_block;
  logic         f2_tag_good;
  logic         predecode_enable;
  logic [7:0]   is_return;
  logic [7:0]   is_jump;
  logic [7:0]   is_indirect;
  logic [7:0]   is_branch;
  logic [7:0]   is_call;
  logic [7:0][18:0] offset;
  logic [3:0][63:0] btb_entries;
  logic [7:0][1:0]  counters;

  // F4
  logic         f4_valid;
  logic         f4_page_mark;
  logic         f4_access_mark;
  logic         f4_found_mark;
  logic [36:0]  f4_address;
  logic [36:0]  f4_next_address;
  logic         f4_pred_taken;
  logic [2:0]   f4_pred_slot;
  logic [7:0]   f4_slot_mask;
  logic [4:0]   f4_ftq_id;
  logic [9:0]   f4_history;
  logic [3:0]   f4_stack_pointer;
  logic [36:0]  f4_stack_top;
  logic [255:0] f4_block;

  // Queue and credits
  logic [2:0]   queue_count;
  logic         decode_valid;
  logic         ftq_free;
  logic [4:0]   ftq_tail;
  logic         btb_busy;
  logic         btb_gap;
  logic         counter_busy;
  logic         counter_gap;

  // Loop macros
  logic         loop_access;
  logic [3:0]   data_enable;
  logic         data_write;
  logic [7:0]   data_index;
  logic [1:0]   tag_enable;
  logic         tag_write;
  logic [6:0]   tag_index;
  logic [1:0]   tag_operation;
  logic [3:0]   nlp_macro_enable;
  logic         nlp_write;
  logic         nlp_clear;
  logic [7:0]   nlp_clear_index;
  logic [7:0]   nlp_index;

  // NLP training
  logic         train;
  logic [7:0]   train_index;
  logic [1:0]   train_way;
  logic [31:0]  train_entry;
  logic         nlp_buffer_full;
  logic [7:0]   nlp_buffer_index;
  logic [1:0]   nlp_buffer_way;
  logic         nlp_buffer_write;

  // Way-find and I-TLB
  logic [36:0]  find_address;
  logic         find_request;
  logic         find_compare;
  logic         tags_fresh;
  logic         find_cancel;
  logic         find_train;
  logic         find_ready;
  logic         find_stale;
  logic         find_hit;
  logic [1:0]   find_way;
  logic [1:0]   find_victim;
  logic         request_accepted;
  logic         request_from_block;
  logic         owed_ok;

  // Refill
  logic         refill_start;
  logic         beat_accept;
  logic         refill_beats;
  logic [1:0]   refill_way;
  logic         install_valid;
  logic [27:0]  install_tag;

  // Predictors
  logic         sweep_predictors;
  logic [7:0]   sweep_index;
  logic         update;
  logic         stack_push;
  logic         stack_pop;
  logic [36:0]  stack_push_address;
  logic [3:0]   stack_pointer;
  logic [36:0]  stack_top;
  logic         ftq_write;
  logic [4:0]   ftq_write_id;
  logic [33:0]  ftq_write_block;
  logic [1:0]   ftq_write_way;
  logic [9:0]   ftq_write_history;
  logic [15:0]  ftq_write_counters;
  logic [3:0]   ftq_write_btb_match;
  logic [11:0]  ftq_write_btb_slots;
  logic         ftq_write_pred_taken;
  logic [2:0]   ftq_write_pred_slot;
  logic [36:0]  ftq_write_pred_target;
  logic [33:0]  head_block;
  logic [9:0]   head_history;
  logic [15:0]  head_counters;
  logic [3:0]   head_btb_match;
  logic [11:0]  head_btb_slots;
  logic         head_pred_taken;
  logic [2:0]   head_pred_slot;
  logic [36:0]  head_pred_target;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic loop_clk;
  logic pipe_clk;
  logic queue_clk;
  logic output_clk;
  logic output_load;
  logic track_clk;
  logic refill_clk;

  // The 14 loop macros share one gate
  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_access),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // F2 to F4 block state
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (f1_valid || f2_valid || f3_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Instruction queue storage
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (f4_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Decode output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // FTQ entries and return stack entries
  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (f3_valid || f4_valid || restore || restart_pending),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // Refill beat register
  clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_beats),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  ahb_registers u_ahb_registers (
    .hclk           (hclk),
    .bus_reset_n    (hresetn),
    .hreset_n       (hreset_n),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_ready     (core_ready),
    .fetch_enable   (fetch_enable),
    .nlp_enable     (nlp_enable),
    .bpred_enable   (bpred_enable),
    .flush_start    (flush_start),
    .flush_done     (flush_done),
    .count_block    (count_block),
    .count_resteer  (count_resteer),
    .count_redirect (count_redirect),
    .count_miss     (count_miss)
  );

  // ==========================================================================
  // F0 select and restart
  // ==========================================================================

  next_select u_next_select (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .fetch_enable     (fetch_enable),
    .nlp_enable       (nlp_enable),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .core_ready       (core_ready),
    .redirect_valid   (bru_redirect_valid),
    .redirect_ready   (bru_redirect_ready),
    .redirect_ftq_id  (bru_redirect_ftq_id),
    .redirect_slot    (bru_redirect_slot),
    .redirect_taken   (bru_redirect_taken),
    .redirect_call    (bru_redirect_call),
    .redirect_return  (bru_redirect_ret),
    .redirect         (redirect),
    .restore          (restore),
    .restore_id       (restore_id),
    .restore_slot     (restore_slot),
    .restore_taken    (restore_taken),
    .restore_call     (restore_call),
    .restore_return   (restore_return),
    .restore_allocated(restore_allocated),
    .restore_history  (restore_history),
    .resteer          (resteer),
    .resteer_history  (resteer_history),
    .verify_restart   (verify_restart),
    .verify_stop      (verify_stop),
    .f4_history       (f4_history),
    .resteer_pending  (resteer_pending),
    .restart_pending  (restart_pending),
    .stop_pending     (stop_pending),
    .f2_valid         (f2_valid),
    .f3_valid         (f3_valid),
    .f4_valid         (f4_valid),
    .queue_count      (queue_count),
    .decode_valid     (decode_valid),
    .dec_ready        (dec_ready),
    .ftq_free         (ftq_free),
    .btb_gap          (btb_gap),
    .counter_gap      (counter_gap),
    .f1_valid         (f1_valid),
    .f1_index         (f1_index),
    .f1_way           (f1_way),
    .f1_history       (f1_history),
    .f1_page_mark     (f1_page_mark),
    .f1_access_mark   (f1_access_mark),
    .f1_found_mark    (f1_found_mark),
    .nlp_entry        (nlp_entry),
    .nlp_buffer_full  (nlp_buffer_full),
    .nlp_buffer_index (nlp_buffer_index),
    .nlp_buffer_way   (nlp_buffer_way),
    .nlp_buffer_write (nlp_buffer_write),
    .loop_access      (loop_access),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .data_index       (data_index),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_index        (tag_index),
    .tag_operation    (tag_operation),
    .nlp_macro_enable (nlp_macro_enable),
    .nlp_write        (nlp_write),
    .nlp_clear        (nlp_clear),
    .nlp_clear_index  (nlp_clear_index),
    .nlp_index        (nlp_index),
    .find_address     (find_address),
    .find_request     (find_request),
    .find_compare     (find_compare),
    .tags_fresh       (tags_fresh),
    .find_cancel      (find_cancel),
    .find_train       (find_train),
    .request_accepted (request_accepted),
    .find_ready       (find_ready),
    .find_stale       (find_stale),
    .find_hit         (find_hit),
    .find_way         (find_way),
    .itlb_resp_fault  (itlb_resp_fault),
    .itlb_resp_ppn    (itlb_resp_ppn),
    .find_victim      (find_victim),
    .refill_start     (refill_start),
    .rfl_req_valid    (rfl_req_valid),
    .rfl_req_ready    (rfl_req_ready),
    .rfl_req_paddr    (rfl_req_paddr),
    .rfl_beat_valid   (rfl_beat_valid),
    .rfl_beat_ready   (rfl_beat_ready),
    .rfl_beat_error   (rfl_beat_error),
    .beat_accept      (beat_accept),
    .refill_beats     (refill_beats),
    .refill_way       (refill_way),
    .install_valid    (install_valid),
    .install_tag      (install_tag),
    .sweep_predictors (sweep_predictors),
    .sweep_index      (sweep_index),
    .count_resteer    (count_resteer),
    .count_redirect   (count_redirect),
    .count_miss       (count_miss)
  );

  // ==========================================================================
  // Next-line predictor
  // ==========================================================================

  next_line_predictor u_next_line_predictor (
    .clk          (clk),
    .loop_clk     (loop_clk),
    .reset_n      (core_reset_n),
    .enable       (nlp_macro_enable),
    .write        (nlp_write),
    .clear        (nlp_clear),
    .clear_index  (nlp_clear_index),
    .index        (nlp_index),
    .f1_way       (f1_way),
    .entry        (nlp_entry),
    .train        (train),
    .train_index  (train_index),
    .train_way    (train_way),
    .train_entry  (train_entry),
    .buffer_write (nlp_buffer_write),
    .buffer_full  (nlp_buffer_full),
    .buffer_index (nlp_buffer_index),
    .buffer_way   (nlp_buffer_way)
  );

  // ==========================================================================
  // Instruction cache
  // ==========================================================================

  icache u_icache (
    .clk                 (clk),
    .loop_clk            (loop_clk),
    .pipe_clk            (pipe_clk),
    .refill_clk          (refill_clk),
    .reset_n             (core_reset_n),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_index          (data_index),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .tag_index           (tag_index),
    .tag_operation       (tag_operation),
    .refill_way          (refill_way),
    .install_valid       (install_valid),
    .install_tag         (install_tag),
    .beat_accept         (beat_accept),
    .beat_data           (rfl_beat_data),
    .f1_way              (f1_way),
    .f2_block            (f2_block),
    .f2_tag_good         (f2_tag_good),
    .f4_block            (f4_block),
    .itlb_resp_valid     (itlb_resp_valid),
    .itlb_resp_ppn       (itlb_resp_ppn),
    .itlb_resp_fault     (itlb_resp_fault),
    .redirect            (redirect),
    .request_accepted    (request_accepted),
    .request_from_block  (request_from_block),
    .find_cancel         (find_cancel),
    .owed_ok             (owed_ok),
    .f4_valid            (f4_valid),
    .restart_pending     (restart_pending),
    .stop_pending        (stop_pending),
    .f4_page_mark        (f4_page_mark),
    .f4_access_mark      (f4_access_mark),
    .f4_found_mark       (f4_found_mark),
    .verify_deliver      (verify_deliver),
    .verify_restart      (verify_restart),
    .verify_stop         (verify_stop),
    .verify_page_fault   (verify_page_fault),
    .find_request        (find_request),
    .find_compare        (find_compare),
    .tags_fresh          (tags_fresh),
    .refill_start        (refill_start),
    .find_ready          (find_ready),
    .find_stale          (find_stale),
    .find_hit            (find_hit),
    .find_way            (find_way),
    .find_victim         (find_victim)
  );

  // ==========================================================================
  // Predecode and F3 check
  // ==========================================================================

  predecode u_predecode (
    .block       (f2_block),
    .enable      (predecode_enable),
    .is_return   (is_return),
    .is_jump     (is_jump),
    .is_indirect (is_indirect),
    .is_branch   (is_branch),
    .is_call     (is_call),
    .offset      (offset)
  );

  address_check u_address_check (
    .clk                   (clk),
    .pipe_clk              (pipe_clk),
    .reset_n               (core_reset_n),
    .bpred_enable          (bpred_enable),
    .nlp_enable            (nlp_enable),
    .f1_valid              (f1_valid),
    .f1_index              (f1_index),
    .f1_way                (f1_way),
    .f1_history            (f1_history),
    .f1_ftq_id             (ftq_tail),
    .f1_page_mark          (f1_page_mark),
    .f1_access_mark        (f1_access_mark),
    .f1_found_mark         (f1_found_mark),
    .nlp_entry             (nlp_entry),
    .f2_tag_good           (f2_tag_good),
    .predecode_enable      (predecode_enable),
    .is_return             (is_return),
    .is_jump               (is_jump),
    .is_indirect           (is_indirect),
    .is_branch             (is_branch),
    .is_call               (is_call),
    .offset                (offset),
    .btb_entries           (btb_entries),
    .counters              (counters),
    .stack_pointer         (stack_pointer),
    .stack_top             (stack_top),
    .redirect              (redirect),
    .redirect_pc           (bru_redirect_pc),
    .restart_pending       (restart_pending),
    .stop_pending          (stop_pending),
    .resteer               (resteer),
    .resteer_history       (resteer_history),
    .restore               (restore),
    .restore_allocated     (restore_allocated),
    .restore_taken         (restore_taken),
    .restore_slot          (restore_slot),
    .restore_block         (restore_block),
    .restore_way           (restore_way),
    .f2_valid              (f2_valid),
    .f3_valid              (f3_valid),
    .f4_valid              (f4_valid),
    .find_request          (find_request),
    .owed_ok               (owed_ok),
    .itlb_req_valid        (itlb_req_valid),
    .itlb_req_ready        (itlb_req_ready),
    .itlb_req_vpn          (itlb_req_vpn),
    .request_accepted      (request_accepted),
    .request_from_block    (request_from_block),
    .find_address          (find_address),
    .stack_push            (stack_push),
    .stack_pop             (stack_pop),
    .stack_push_address    (stack_push_address),
    .ftq_write             (ftq_write),
    .ftq_write_id          (ftq_write_id),
    .ftq_write_block       (ftq_write_block),
    .ftq_write_way         (ftq_write_way),
    .ftq_write_history     (ftq_write_history),
    .ftq_write_counters    (ftq_write_counters),
    .ftq_write_btb_match   (ftq_write_btb_match),
    .ftq_write_btb_slots   (ftq_write_btb_slots),
    .ftq_write_pred_taken  (ftq_write_pred_taken),
    .ftq_write_pred_slot   (ftq_write_pred_slot),
    .ftq_write_pred_target (ftq_write_pred_target),
    .find_train            (find_train),
    .find_way              (find_way),
    .train                 (train),
    .train_index           (train_index),
    .train_way             (train_way),
    .train_entry           (train_entry),
    .f4_page_mark          (f4_page_mark),
    .f4_access_mark        (f4_access_mark),
    .f4_found_mark         (f4_found_mark),
    .f4_address            (f4_address),
    .f4_next_address       (f4_next_address),
    .f4_pred_taken         (f4_pred_taken),
    .f4_pred_slot          (f4_pred_slot),
    .f4_slot_mask          (f4_slot_mask),
    .f4_ftq_id             (f4_ftq_id),
    .f4_history            (f4_history),
    .f4_stack_pointer      (f4_stack_pointer),
    .f4_stack_top          (f4_stack_top)
  );

  // ==========================================================================
  // Branch predictors
  // ==========================================================================

  btb u_btb (
    .clk               (clk),
    .pipe_clk          (pipe_clk),
    .reset_n           (core_reset_n),
    .f1_valid          (f1_valid),
    .f1_index          (f1_index[6:0]),
    .f3_entries        (btb_entries),
    .sweep             (sweep_predictors),
    .sweep_index       (sweep_index[6:0]),
    .update            (update),
    .update_exit_valid (bru_update_exit_valid),
    .update_exit_slot  (bru_update_exit_slot),
    .update_exit_kind  (bru_update_exit_kind),
    .update_target     (bru_update_target),
    .head_block        (head_block),
    .head_btb_match    (head_btb_match),
    .head_btb_slots    (head_btb_slots),
    .head_pred_taken   (head_pred_taken),
    .head_pred_slot    (head_pred_slot),
    .head_pred_target  (head_pred_target),
    .busy              (btb_busy),
    .gap               (btb_gap)
  );

  direction_counters u_direction_counters (
    .clk               (clk),
    .pipe_clk          (pipe_clk),
    .reset_n           (core_reset_n),
    .f1_valid          (f1_valid),
    .f1_index          (f1_index),
    .f1_history        (f1_history),
    .f3_counters       (counters),
    .sweep             (sweep_predictors),
    .sweep_index       (sweep_index),
    .update            (update),
    .update_cond_mask  (bru_update_cond_mask),
    .update_taken_mask (bru_update_taken_mask),
    .head_block        (head_block),
    .head_history      (head_history),
    .head_counters     (head_counters),
    .busy              (counter_busy),
    .gap               (counter_gap)
  );

  return_stack u_return_stack (
    .clk             (clk),
    .track_clk       (track_clk),
    .reset_n         (core_reset_n),
    .push            (stack_push),
    .pop             (stack_pop),
    .push_address    (stack_push_address),
    .pointer         (stack_pointer),
    .top             (stack_top),
    .restart_pending (restart_pending),
    .f4_pointer      (f4_stack_pointer),
    .f4_top          (f4_stack_top),
    .restore         (restore && restore_allocated),
    .restore_pointer (restore_stack_pointer),
    .restore_top     (restore_stack_top),
    .restore_call    (restore_call),
    .restore_return  (restore_return),
    .restore_block   (restore_block),
    .restore_slot    (restore_slot)
  );

  fetch_target_queue #(
    .DEPTH (FTQ_DEPTH)
  ) u_fetch_target_queue (
    .clk                   (clk),
    .track_clk             (track_clk),
    .reset_n               (core_reset_n),
    .f1_valid              (f1_valid),
    .redirect              (redirect),
    .redirect_id           (bru_redirect_ftq_id),
    .tail                  (ftq_tail),
    .free                  (ftq_free),
    .f3_valid              (f3_valid),
    .f3_id                 (ftq_write_id),
    .f4_valid              (f4_valid),
    .f4_id                 (f4_ftq_id),
    .resteer_pending       (resteer_pending),
    .restart_pending       (restart_pending),
    .stop_pending          (stop_pending),
    .restore               (restore),
    .restore_id            (restore_id),
    .restore_allocated     (restore_allocated),
    .restore_block         (restore_block),
    .restore_way           (restore_way),
    .restore_history       (restore_history),
    .restore_stack_pointer (restore_stack_pointer),
    .restore_stack_top     (restore_stack_top),
    .write                 (ftq_write),
    .write_id              (ftq_write_id),
    .write_block           (ftq_write_block),
    .write_way             (ftq_write_way),
    .write_history         (ftq_write_history),
    .write_stack_pointer   (stack_pointer),
    .write_stack_top       (stack_top),
    .write_counters        (ftq_write_counters),
    .write_btb_match       (ftq_write_btb_match),
    .write_btb_slots       (ftq_write_btb_slots),
    .write_pred_taken      (ftq_write_pred_taken),
    .write_pred_slot       (ftq_write_pred_slot),
    .write_pred_target     (ftq_write_pred_target),
    .core_ready            (core_ready),
    .update_valid          (bru_update_valid),
    .update_ready          (bru_update_ready),
    .btb_busy              (btb_busy),
    .counter_busy          (counter_busy),
    .update                (update),
    .head_block            (head_block),
    .head_history          (head_history),
    .head_counters         (head_counters),
    .head_btb_match        (head_btb_match),
    .head_btb_slots        (head_btb_slots),
    .head_pred_taken       (head_pred_taken),
    .head_pred_slot        (head_pred_slot),
    .head_pred_target      (head_pred_target)
  );

  // ==========================================================================
  // Instruction queue and decode port
  // ==========================================================================

  instruction_queue u_instruction_queue (
    .clk              (clk),
    .queue_clk        (queue_clk),
    .output_clk       (output_clk),
    .reset_n          (core_reset_n),
    .redirect         (redirect),
    .f4_valid         (f4_valid),
    .deliver          (verify_deliver),
    .f4_block         (f4_block),
    .f4_pc            (f4_address[36:3]),
    .f4_slot_mask     (f4_slot_mask),
    .f4_ftq_id        (f4_ftq_id),
    .f4_pred_taken    (f4_pred_taken),
    .f4_pred_slot     (f4_pred_slot),
    .f4_pred_target   (f4_next_address),
    .f4_page_fault    (verify_page_fault),
    .f4_access_fault  (f4_access_mark),
    .count            (queue_count),
    .decode_valid     (decode_valid),
    .output_load      (output_load),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_pc           (dec_pc),
    .dec_slot_valid   (dec_slot_valid),
    .dec_instr        (dec_instr),
    .dec_ftq_id       (dec_ftq_id),
    .dec_pred_taken   (dec_pred_taken),
    .dec_pred_slot    (dec_pred_slot),
    .dec_pred_target  (dec_pred_target),
    .dec_page_fault   (dec_page_fault),
    .dec_access_fault (dec_access_fault),
    .count_block      (count_block)
  );

endmodule
