{
  "top": "ifu",
  "files": [
    "wide/sram_256x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "fix/ahb_registers.sv",
    "fix/next_select.sv",
    "rtl/next_line_predictor.sv",
    "fix/wide/icache.sv",
    "rtl/predecode.sv",
    "fix/address_check.sv",
    "rtl/btb.sv",
    "rtl/direction_counters.sv",
    "rtl/return_stack.sv",
    "eco/fetch_target_queue.sv",
    "rtl/instruction_queue.sv",
    "fix/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "tb/fetch_model.sv",
      "tb/bench_context.sv",
      "tb/program_builder.sv",
      "tb/decode_agent.sv",
      "tb/branch_agent.sv",
      "tb/itlb_agent.sv",
      "tb/refill_agent.sv",
      "tb/ahb_master.sv",
      "tb/redirect_latency_checker.sv",
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=loops",
      "+test=miss",
      "+test=tlb",
      "+test=calls",
      "+test=branchless +same_edge",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fetch_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ifu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instructions_per_ns",
    "claimed": 6.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
