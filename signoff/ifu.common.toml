# ============================================================================
# ifu.common.toml
# Sign-off settings shared by the block, its ECO and the 950 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets the specification chooses, at every grade
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
input_ns  = [0.000, 0.500]
output_ns = [0.000, 0.500]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.000, 0.500]
output_ns = [0.000, 0.470]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ start alike, and no register has a writable field above bit 2"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "the core reset asserts at once and is released through its two-stage synchroniser"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_ahb_registers.early_pending"]
reason = "the flop that holds an address phase taken before the synchroniser releases the slave is cleared by the raw fabric reset; its input is 0 until masters leave reset, so the release cannot upset it, and the constraints bound the release to 1.1 ns so that it is out of reset before the first address phase"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage"]
reason = "the fabric reset asserts at once and is released through its two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.control", "u_ahb_registers.core_running", "u_ahb_registers.counter_acknowledge",
          "u_ahb_registers.counter_request", "u_ahb_registers.fabric_running", "u_ahb_registers.flush_acknowledge",
          "u_ahb_registers.flush_request"]
reason = "enables and running states cross as levels, flush and counter reads as toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.counter_select"]
to     = ["u_ahb_registers.counter_hold"]
reason = "the select is held from the request toggle until its acknowledge, and the core side loads the held value only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.counter_hold"]
to     = ["u_ahb_registers.counter_data"]
reason = "the held value is stable before the acknowledge toggles, and the bus side samples it only on the synchronised acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# Each configuration names its committed feed points in [vars].
[[rebuilt]]
committed = "$sources"
built     = "$build/2_pdn.sources.toml"
