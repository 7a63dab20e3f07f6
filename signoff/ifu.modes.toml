# ============================================================================
# ifu.modes.toml
# Modes, port budgets and workload of the 850 MHz block and its ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ifu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifu_shift.sdc"]

# ----------------------------------------------------------------------------
# Reverse-direction port budgets the specification chooses (section 9.1)
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "dec_ready"
modes    = ["func"]
input_ns = [0.000, 0.500]

[[timing.port]]
name     = "itlb_req_ready"
modes    = ["func"]
input_ns = [0.000, 0.590]

[[timing.port]]
name      = "rfl_*"
modes     = ["func"]
output_ns = [0.000, 0.530]

[[timing.port]]
name      = "bru_*"
modes     = ["func"]
output_ns = [0.000, 0.470]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
