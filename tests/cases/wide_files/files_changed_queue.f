// ============================================================================
// files_changed_queue.f
// Derivative's list with the target queue before the ECO
// ============================================================================

// Wrappers
wide/sram_256x256.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv

// Units
rtl/ahb_registers.sv
metal/next_select.sv
rtl/next_line_predictor.sv
wide/icache.sv
rtl/predecode.sv
rtl/address_check.sv
rtl/btb.sv
rtl/direction_counters.sv
rtl/return_stack.sv
rtl/fetch_target_queue.sv
rtl/instruction_queue.sv

// Top level
eco/ifu.sv
