# ------------------------------------------------------------------------------
# pfe_slice_1ghz.toml
# Slice partition sign-off of the 1.0 GHz grade
# ------------------------------------------------------------------------------

include = "signoff/pfe_slice_1ghz.limits.toml"
design  = "build/1ghz/designs/pfe_slice.json"

[files]
synth = "build/1ghz/pfe_slice/synth/pfe_slice.v"
def   = "build/1ghz/pfe_slice/final.def"
gds   = "build/1ghz/pfe_slice/final.gds"

# Release 1.1's outline, ports and pin places, which chip integration holds
[frozen]
start  = "signoff/released/pfe_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the engine takes the released part's place in the chip floorplan"


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_slice.func.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_SLICE_WB_OUT = "730", PFE_SLICE_WB_IN = "700", PFE_SLICE_ACK_IN = "650" }

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_slice.shift.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_SLICE_WB_OUT = "730", PFE_SLICE_WB_IN = "700", PFE_SLICE_ACK_IN = "650" }

[[mode]]
name = "capture"
sdc  = ["constraints/pfe_slice.capture.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_SLICE_WB_OUT = "730", PFE_SLICE_WB_IN = "700", PFE_SLICE_ACK_IN = "650" }

[[mode]]
name = "bist"
sdc  = ["constraints/pfe_slice.bist.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_SLICE_WB_OUT = "730", PFE_SLICE_WB_IN = "700", PFE_SLICE_ACK_IN = "650" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The top's memories, for the engine testbench that tests the slice in place
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Port budgets of the slice, derived from the grade's top budgets and wires
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bc_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "dr_*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "wb_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.73]

[[timing.port]]
name      = "ack_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "slice_id*"
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Shift runs every port against the 10 ns test clock with the same delays
[[timing.port]]
name      = "bc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "dr_*"
modes     = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "wb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.73]

[[timing.port]]
name      = "ack_*"
modes     = ["shift"]
input_ns  = [0.0, 0.65]

# Patterns may pulse the reset at the 10 ns shift period: the engine's 2.0 ns
# and 0.5 ns of the top's wiring to the slice
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 2.5]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Capture drives rst_n from the tester with the clock, past the bypassed
# synchronizer, so it is a clocked input there
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "scan capture bypasses the reset synchronizer and the tester drives rst_n in step with clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func", "bist"]
reason = "core reset, asserted asynchronously and released by the slice's own synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*_end"]
reason = "lockup latch at the end of each scan chain, for the skew between the slice and top clock trees"
