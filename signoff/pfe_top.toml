# ------------------------------------------------------------------------------
# pfe_top.toml
# Engine top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/pfe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/pfe_top/synth/pfe_top.v"
def   = "build/pfe_top/final.def"
gds   = "build/pfe_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pfe_top.capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/pfe_top.bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "pfe_slice"
lef  = "build/pfe_slice/views/pfe_slice.lef"
gds  = "build/pfe_slice/final.gds"
lib  = { slow = "build/pfe_slice/views/pfe_slice_slow.lib", typical = "build/pfe_slice/views/pfe_slice_typical.lib", fast = "build/pfe_slice/views/pfe_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "tms"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tdi"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 5.0]

# Shift keeps the functional delays against the 10 ns test clocks
[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "wb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name      = "ack_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each domain's reset is asserted asynchronously and released by its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["por_n"]
reason = "power-on reset of the TAP, released by a synchronizer in the tck domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
