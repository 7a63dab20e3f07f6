// ============================================================================
// files.f (fix)
// Source list of the fetch unit RTL
// ============================================================================

// Wrappers
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv

// Units
fix/ahb_registers.sv
fix/next_select.sv
rtl/next_line_predictor.sv
fix/icache.sv
rtl/predecode.sv
fix/address_check.sv
rtl/btb.sv
rtl/direction_counters.sv
rtl/return_stack.sv
eco/fetch_target_queue.sv
rtl/instruction_queue.sv

// Top level
fix/ifu.sv
