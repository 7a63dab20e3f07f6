// ============================================================================
// ftq_depth.sv
// Queue depth of the bench's design for the depth runs
// ============================================================================

// The bench itself overrides no parameter. This second top sets the depth of
// its design for the runs at the ends of the interface's range.
module ftq_depth;

  defparam ifu_tb.dut.FTQ_DEPTH = `BENCH_FTQ_DEPTH;

endmodule
