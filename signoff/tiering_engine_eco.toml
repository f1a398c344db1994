# ----------------------------------------------------------------------------
# tiering_engine_eco.toml  Sign-off configuration of the late-change ECO
# ----------------------------------------------------------------------------
include  = "signoff/tiering_engine.limits.toml"
name     = "tiering_engine-eco"
design   = "eco/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships no model of fakeram7_64x256, and its other models OR a
# write into the old word, so every macro uses the project's own model.
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports that the specification budgets in shift mode only
# ----------------------------------------------------------------------------
# In the functional mode the scan ports carry no data. They keep the shift
# budget, 40% of the period of their chain's clock, so that no path is
# left untimed.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Clocks and asynchronous resets have no delay budget, only the driver
[[timing.port]]
name   = "*_clk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains by placement, after synthesis"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["host_req_header[40]", "host_req_header[41]"]
reason = "the tier and poison bits of a host header are ignored on input and set on output by the translation, as the interface specifies"

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# The shift-mode entry comes first in that mode. With scan_en high every
# scanned flop takes its scan input, and no chain crosses between the clocks.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["shift"]
reason = "in shift each reset reaches only the unscanned first stage of its synchronizers, whose output the scanned second stage does not take"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "each reset passes a two-flop synchronizer in its own domain and is used synchronously after it"

[[crossing]]
scheme = "synchroniser"
from   = [
  "bridge.mgmt_half.request_toggle*", "bridge.mgmt_half.half_reset*",
  "bridge.core_half.response_toggle*", "bridge.core_half.half_reset*",
  "core_reset_sync.synchronizer.q*",
]
reason = "the register bridge passes its request and response toggles and each half's reset state through two-flop synchronizers, and the management half sees the core reset the same way"

[[crossing]]
scheme = "qualified"
from   = ["bridge.mgmt_half.held_*", "bridge.core_half.held_*"]
reason = "the address, write data and direction, and the read data and error, are held from before a toggle until the far side has taken them on the synchronized toggle"

# ----------------------------------------------------------------------------
# Layout of the ECO
# ----------------------------------------------------------------------------
# The reference netlist is the patched RTL's own synthesis, with the closed
# design's settings. The database is the closed one after make eco.
[files]
synth = "build/eco/results/asap7/tiering_engine/base/1_2_yosys.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the closed design
# ----------------------------------------------------------------------------
# The change adds flops, so the clock tree gains sinks, and it changes the
# logic. Fill is not compared: the fill cells that give way to the new cells
# need no entry.
[frozen]
start = "build/flow/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# Instances that the change adds, removes, resizes or moves, in percent of
# the closed design's standard cells (fill and taps not counted)
[[goal]]
figure = "eco_touched_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 2
