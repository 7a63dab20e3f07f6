// ============================================================================
// ahb_registers.sv
// AHB-Lite register slave and core crossings
// ============================================================================

module ahb_registers (
  input  logic        hclk,
  input  logic        bus_reset_n,
  input  logic        hreset_n,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [3:0]  ahb_haddr,
  // SEQ is taken as NONSEQ, and no register field lies above bit 2.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_ready,
  output logic        fetch_enable,
  output logic        nlp_enable,
  output logic        bpred_enable,
  output logic        flush_start,
  input  logic        flush_done,
  input  logic        count_block,
  input  logic        count_resteer,
  input  logic        count_redirect,
  input  logic        count_miss
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word offsets, HADDR[5:2]
  localparam logic [3:0] OFFSET_CONTROL = 4'h0;
  localparam logic [3:0] OFFSET_FLUSH   = 4'h1;
  localparam logic [3:0] OFFSET_STATUS  = 4'h2;
  localparam logic [1:0] COUNTER_BANK   = 2'b01;
  localparam logic [2:0] CONTROL_RESET  = 3'b111;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_CONTROL,
    READ_FLUSH,
    READ_STATUS,
    READ_COUNTER
  } read_source_t;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // Bus side
  logic [2:0]   release_count;
  logic         fabric_running;
  logic         address_valid;
  logic         early_pending;
  logic         early_write;
  logic [3:0]   early_address;
  logic         phase_valid;
  logic         phase_write;
  logic [3:0]   phase_address;
  logic         address_taken;
  logic         select_control;
  logic         select_flush;
  logic         select_status;
  logic         select_counter;
  logic         refuse_access;
  logic         wait_access;
  read_source_t next_read_source;
  read_source_t read_source;
  logic         bus_ready;
  logic         bus_error;
  logic         crossing_wait;
  logic         write_control;
  logic         write_flush;
  logic         counter_read;
  logic         counter_requested;
  logic         counter_ask;
  logic         counter_done;
  logic         counter_refused;
  logic         flush_released;
  logic [2:0]   control;
  logic         flush_busy;
  logic         flush_accept;
  logic         flush_request;
  logic         counter_request;
  logic [1:0]   counter_select;
  logic         data_clock;
  logic [31:0]  counter_data;
  logic         core_running_hclk;
  logic         flush_acknowledge_hclk;
  logic         counter_acknowledge_hclk;

  // Core side
  logic         fabric_running_clk;
  logic         flush_request_clk;
  logic         counter_request_clk;
  logic         core_running;
  logic         take_baseline;
  logic         flush_new;
  logic         flush_begin;
  logic         flush_active;
  logic         flush_taken;
  logic         flush_acknowledge;
  logic         count_event;
  logic         count_clock;
  logic [31:0]  block_count;
  logic [31:0]  resteer_count;
  logic [31:0]  redirect_count;
  logic [31:0]  miss_count;
  logic         counter_capture;
  logic         counter_taken;
  logic         counter_acknowledge;
  logic         counter_dropped;
  logic [31:0]  counter_selected;
  logic         hold_clock;
  logic [31:0]  counter_hold;

  // --------------------------------------------------------------------------
  // Crossings into hclk
  // --------------------------------------------------------------------------

  sync_cell u_core_running_sync (
    .clk      (hclk),
    .data_in  (core_running),
    .data_out (core_running_hclk)
  );

  sync_cell u_flush_acknowledge_sync (
    .clk      (hclk),
    .data_in  (flush_acknowledge),
    .data_out (flush_acknowledge_hclk)
  );

  sync_cell u_counter_acknowledge_sync (
    .clk      (hclk),
    .data_in  (counter_acknowledge),
    .data_out (counter_acknowledge_hclk)
  );

  // --------------------------------------------------------------------------
  // Release after a fabric reset
  // --------------------------------------------------------------------------

  // Keep the core crossings closed for eight cycles after hreset_n rises, so
  // that acknowledges sent before the reset have landed before a new request.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      release_count  <= '0;
      fabric_running <= 1'b0;
    end else if (!fabric_running) begin
      release_count  <= release_count + 3'd1;
      fabric_running <= &release_count;
    end
  end

  // --------------------------------------------------------------------------
  // Early address phase
  // --------------------------------------------------------------------------

  assign address_valid = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // The bus leaves reset two edges before the registers behind the
  // synchroniser. An address phase taken in that gap is held here, with its
  // data phase extended, until the registers can serve it. This flop is
  // cleared by the raw reset; its input is 0 while masters drive IDLE in
  // reset, so an asynchronous release cannot upset it.
  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      early_pending <= 1'b0;
    end else begin
      early_pending <= !hreset_n && (early_pending || address_valid);
    end
  end

  always_ff @(posedge hclk) begin
    if (address_valid && !early_pending) begin
      early_write   <= ahb_hwrite;
      early_address <= ahb_haddr;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  assign phase_valid    = early_pending || address_valid;
  assign phase_write    = early_pending ? early_write : ahb_hwrite;
  assign phase_address  = early_pending ? early_address : ahb_haddr;
  assign address_taken  = phase_valid && bus_ready;
  assign select_control = phase_address == OFFSET_CONTROL;
  assign select_flush   = phase_address == OFFSET_FLUSH;
  assign select_status  = phase_address == OFFSET_STATUS;
  assign select_counter = phase_address[3:2] == COUNTER_BANK;
  assign refuse_access  = (select_flush || select_counter) && !core_running_hclk;
  assign wait_access    = (select_flush && !fabric_running) || (select_counter && !phase_write);

  always_comb begin
    if (!phase_valid || phase_write || refuse_access) begin
      next_read_source = READ_NONE;
    end else if (select_control) begin
      next_read_source = READ_CONTROL;
    end else if (select_flush) begin
      next_read_source = READ_FLUSH;
    end else if (select_status) begin
      next_read_source = READ_STATUS;
    end else if (select_counter) begin
      next_read_source = READ_COUNTER;
    end else begin
      next_read_source = READ_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  assign counter_read    = read_source == READ_COUNTER;
  assign counter_ask     = hreset_n && crossing_wait && counter_read && !counter_requested
                           && fabric_running && core_running_hclk;
  assign counter_done    = crossing_wait && counter_requested
                           && counter_acknowledge_hclk == counter_request;
  assign counter_refused = counter_done && counter_dropped;
  assign flush_released  = crossing_wait && !counter_read && fabric_running;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      bus_ready         <= 1'b1;
      bus_error         <= 1'b0;
      crossing_wait     <= 1'b0;
      counter_requested <= 1'b0;
      write_control     <= 1'b0;
      write_flush       <= 1'b0;
      read_source       <= READ_NONE;
    end else if (bus_error && !bus_ready) begin
      bus_ready <= 1'b1;
    end else if (crossing_wait && (!core_running_hclk || counter_refused)) begin
      bus_error         <= 1'b1;
      crossing_wait     <= 1'b0;
      counter_requested <= 1'b0;
      write_flush       <= 1'b0;
      read_source       <= READ_NONE;
    end else if (crossing_wait) begin
      bus_ready         <= counter_done || flush_released;
      crossing_wait     <= !(counter_done || flush_released);
      counter_requested <= counter_ask || (counter_requested && !counter_done);
    end else begin
      bus_ready     <= !(phase_valid && (refuse_access || wait_access));
      bus_error     <= phase_valid && refuse_access;
      crossing_wait <= phase_valid && !refuse_access && wait_access;
      write_control <= phase_valid && phase_write && select_control;
      write_flush   <= phase_valid && phase_write && select_flush && !refuse_access;
      read_source   <= next_read_source;
    end
  end

  // The ready output is high in reset, as AHB-Lite asks of a slave.
  assign ahb_hreadyout = !early_pending && (!hreset_n || bus_ready);
  assign ahb_hresp     = hreset_n && bus_error;

  // --------------------------------------------------------------------------
  // Bus registers
  // --------------------------------------------------------------------------

  // CTRL
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      control <= CONTROL_RESET;
    end else if (bus_ready && write_control) begin
      control <= ahb_hwdata[2:0];
    end
  end

  // Request toggles
  assign flush_busy   = flush_request != flush_acknowledge_hclk;
  // The port's ready is 1 in reset, so the end of the data phase is taken from
  // the registers. A write cut off by the reset then never toggles the request.
  assign flush_accept = hreset_n && bus_ready && write_flush && ahb_hwdata[0] && !flush_busy;

  // The toggles clear one cycle after fabric_running falls, so the core side
  // never sees the change before it sees the reset.
  always_ff @(posedge hclk) begin
    if (!fabric_running) begin
      flush_request   <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      flush_request   <= flush_request ^ flush_accept;
      counter_request <= counter_request ^ counter_ask;
    end
  end

  // The core side samples counter_select without a synchroniser. It is loaded
  // a cycle before the request toggles and holds until the read ends.
  always_ff @(posedge hclk) begin
    if (address_taken && select_counter && !phase_write) begin
      counter_select <= phase_address[1:0];
    end
  end

  // Counter value
  clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (counter_done),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    counter_data <= counter_hold;
  end

  // Read data
  always_comb begin
    case (read_source)
      READ_CONTROL: ahb_hrdata = {29'd0, control};
      READ_FLUSH:   ahb_hrdata = {31'd0, flush_busy};
      READ_STATUS:  ahb_hrdata = {31'd0, core_running_hclk};
      READ_COUNTER: ahb_hrdata = counter_data;
      default:      ahb_hrdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Crossings into clk
  // --------------------------------------------------------------------------

  sync_cell u_fetch_enable_sync (
    .clk      (clk),
    .data_in  (control[0]),
    .data_out (fetch_enable)
  );

  sync_cell u_nlp_enable_sync (
    .clk      (clk),
    .data_in  (control[1]),
    .data_out (nlp_enable)
  );

  sync_cell u_bpred_enable_sync (
    .clk      (clk),
    .data_in  (control[2]),
    .data_out (bpred_enable)
  );

  sync_cell u_fabric_running_sync (
    .clk      (clk),
    .data_in  (fabric_running),
    .data_out (fabric_running_clk)
  );

  sync_cell u_flush_request_sync (
    .clk      (clk),
    .data_in  (flush_request),
    .data_out (flush_request_clk)
  );

  sync_cell u_counter_request_sync (
    .clk      (clk),
    .data_in  (counter_request),
    .data_out (counter_request_clk)
  );

  // --------------------------------------------------------------------------
  // Core state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_ready;
    end
  end

  // While either side is in reset or the core initialises, every request level
  // counts as served, so a reset alone starts no flush and no capture. This
  // follows core_running, not core_reset_n, so that a counter read dropped by a
  // core reset is acknowledged two cycles after STATUS falls and ends in ERROR.
  assign take_baseline = !core_running || !fabric_running_clk;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  assign flush_new   = flush_request_clk != flush_taken;
  assign flush_begin = !take_baseline && flush_new && !flush_active;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_active <= 1'b0;
      flush_start  <= 1'b0;
    end else begin
      flush_active <= flush_begin || (flush_active && !flush_done);
      flush_start  <= flush_begin;
    end
  end

  // A request that arrives during a flush waits for it to end. The acknowledge
  // holds while a flush runs and then returns the level last taken.
  always_ff @(posedge clk) begin
    if (take_baseline || !flush_active) begin
      flush_taken <= flush_request_clk;
    end
    if (!flush_active) begin
      flush_acknowledge <= flush_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  assign count_event = count_block || count_resteer || count_redirect || count_miss
                       || !core_reset_n;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_event),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!core_reset_n) begin
      block_count    <= '0;
      resteer_count  <= '0;
      redirect_count <= '0;
      miss_count     <= '0;
    end else begin
      block_count    <= block_count + 32'(count_block);
      resteer_count  <= resteer_count + 32'(count_resteer);
      redirect_count <= redirect_count + 32'(count_redirect);
      miss_count     <= miss_count + 32'(count_miss);
    end
  end

  // --------------------------------------------------------------------------
  // Counter capture
  // --------------------------------------------------------------------------

  assign counter_capture = !take_baseline && counter_request_clk != counter_taken;

  always_ff @(posedge clk) begin
    counter_taken       <= counter_request_clk;
    counter_acknowledge <= counter_taken;
  end

  // A request that the core side does not take is marked with the hold
  // register's timing, a cycle before its acknowledge, so the bus side ends
  // the read in ERROR whatever the order in which core_running and the
  // acknowledge cross.
  always_ff @(posedge clk) begin
    if (counter_request_clk != counter_taken) begin
      counter_dropped <= take_baseline;
    end
  end

  always_comb begin
    case (counter_select)
      2'd0:    counter_selected = block_count;
      2'd1:    counter_selected = resteer_count;
      2'd2:    counter_selected = redirect_count;
      default: counter_selected = miss_count;
    endcase
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (counter_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  // The acknowledge follows a cycle after the hold register loads, so the bus
  // side samples counter_hold without synchronising each bit.
  always_ff @(posedge hold_clock) begin
    counter_hold <= counter_selected;
  end

endmodule
