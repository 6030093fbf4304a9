# ------------------------------------------------------------------------------
# pfe_top_1ghz.toml
# Engine top-level sign-off of the 1.0 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/pfe_top_1ghz.limits.toml", "signoff/pfe_top.bumps.toml"]
design  = "build/1ghz/design.json"

# The engine's GDS holds four slices: the DRC deck needs more than the
# default time
patience = 3

[files]
synth = "build/1ghz/pfe_top/synth/pfe_top.v"
def   = "build/1ghz/pfe_top/final.def"
gds   = "build/1ghz/pfe_top/final.gds"

# Release 1.1's outline, ports and pin places, which chip integration holds
[frozen]
start  = "signoff/released/pfe_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the engine takes the released part's place in the chip floorplan"


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_top.func.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_TOP_CMD = "450", PFE_TOP_REC = "450", PFE_TOP_WB = "550", PFE_TOP_ACK = "500" }

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_top.shift.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_TOP_CMD = "450", PFE_TOP_REC = "450", PFE_TOP_WB = "550", PFE_TOP_ACK = "500" }

[[mode]]
name = "capture"
sdc  = ["constraints/pfe_top.capture.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_TOP_CMD = "450", PFE_TOP_REC = "450", PFE_TOP_WB = "550", PFE_TOP_ACK = "500" }

[[mode]]
name = "bist"
sdc  = ["constraints/pfe_top.bist.sdc"]
vars = { PFE_PERIOD_PS = "1000", PFE_TOP_CMD = "450", PFE_TOP_REC = "450", PFE_TOP_WB = "550", PFE_TOP_ACK = "500" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "pfe_slice"
lef    = "build/1ghz/pfe_slice/views/pfe_slice.lef"
gds    = "build/1ghz/pfe_slice/final.gds"
lib    = { slow = "build/1ghz/pfe_slice/views/pfe_slice_slow.lib", typical = "build/1ghz/pfe_slice/views/pfe_slice_typical.lib", fast = "build/1ghz/pfe_slice/views/pfe_slice_fast.lib" }
report = "build/signoff/pfe_slice_1ghz/report.json"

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
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "wb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ack_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ring_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# Patterns may pulse a reset at the 10 ns shift period, against the clock
# that it resets
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "por_n"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The shift and capture modes hold the reset pins high (the tester's rule in
# Integration Notes, section 5), so the reset pins cross into no register
# there and need no entry of their own

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, released by the top's synchronizer; each slice has its own"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, released by the ring domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["por_n"]
to     = ["u_tap_reset.stage1", "u_tap_reset.stage2"]
reason = "power-on reset of the TAP, released by a synchronizer in the tck domain"

# Handshake requests and acknowledgments, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done", "u_bist.request_seen", "u_bist.running", "u_crossing.quiet_fetch",
          "u_crossing.status_request", "u_ring.quiet_ready", "u_ring.status_acknowledge",
          "u_tap.bist_request", "u_core_reset.stage2"]
reason = "request and acknowledge of the ring, BIST and status handshakes, and the core's reset state seen by the ring"

# Data held stable by the sender until the receiver's synchronized handshake loads it
[[crossing]]
scheme = "qualified"
from   = ["u_crossing.status_data"]
to     = ["u_ring.core_copy"]
reason = "core counters and status, held until the ring side acknowledges"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.quiet_data"]
to     = ["u_crossing.quiet_cycles"]
reason = "programmed quiet time, held until the core side acknowledges"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail"]
to     = ["u_tap.fail_sample"]
reason = "BIST fail bits, which the core changes only with done: sampled once the synchronized done is high, and shown only after done is seen high for three more tck edges, so a sample that a core reset could disturb is dropped"

# Reset paths through the slices, each checked at the slice's own level
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func", "bist"]
reason = "rst_n enters each slice's own synchronizer, which the slice's own run checks"

# Scan data, live only while shifting
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
to     = ["u_slice*.scan_in*"]
reason = "scan inputs carry data only in shift; scan_en holds them off in every other mode"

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
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ring_clk"

[[allow]]
what   = "constant_output"
names  = [
  "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]",
  "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]",
  "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]",
  "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]",
  "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]", "rec_data[180]",
  "rec_data[181]", "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]",
  "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]",
  "rec_data[191]", "rec_data[192]", "rec_data[193]", "rec_data[194]", "rec_data[195]",
  "rec_data[196]", "rec_data[197]", "rec_data[198]", "rec_data[199]", "rec_data[200]",
  "rec_data[201]", "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]",
  "rec_data[206]", "rec_data[207]", "rec_data[208]", "rec_data[209]", "rec_data[210]",
  "rec_data[211]", "rec_data[212]", "rec_data[213]", "rec_data[214]", "rec_data[215]",
  "rec_data[216]", "rec_data[217]", "rec_data[218]", "rec_data[219]", "rec_data[220]",
  "rec_data[221]", "rec_data[222]", "rec_data[223]", "rec_data[224]", "rec_data[225]",
  "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]", "rec_data[230]",
  "rec_data[231]", "rec_data[232]", "rec_data[233]", "rec_data[234]", "rec_data[235]",
  "rec_data[236]", "rec_data[237]", "rec_data[238]", "rec_data[239]", "rec_data[240]",
  "rec_data[241]", "rec_data[242]", "rec_data[243]", "rec_data[244]", "rec_data[245]",
  "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]", "rec_data[250]",
  "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]", "rec_data[255]",
  "wb_data[58]", "wb_data[59]", "wb_data[60]", "wb_data[61]", "wb_data[62]", "wb_data[63]",
  "wb_data[64]", "wb_data[65]", "wb_data[66]", "wb_data[67]", "wb_data[68]", "wb_data[69]",
  "wb_data[70]", "wb_data[71]", "wb_data[72]", "wb_data[73]", "wb_data[74]", "wb_data[75]",
  "wb_data[76]", "wb_data[77]", "wb_data[78]", "wb_data[79]", "wb_data[80]", "wb_data[81]",
  "wb_data[82]", "wb_data[83]", "wb_data[84]", "wb_data[85]", "wb_data[86]", "wb_data[87]",
  "wb_data[88]", "wb_data[89]", "wb_data[90]", "wb_data[91]", "wb_data[92]", "wb_data[93]",
  "wb_data[94]", "wb_data[95]", "wb_data[154]", "wb_data[155]", "wb_data[156]", "wb_data[157]",
  "wb_data[158]", "wb_data[159]", "wb_data[160]", "wb_data[161]", "wb_data[162]", "wb_data[163]",
  "wb_data[164]", "wb_data[165]", "wb_data[166]", "wb_data[167]", "wb_data[168]", "wb_data[169]",
  "wb_data[170]", "wb_data[171]", "wb_data[172]", "wb_data[173]", "wb_data[174]", "wb_data[175]",
  "wb_data[176]", "wb_data[177]", "wb_data[178]", "wb_data[179]", "wb_data[180]", "wb_data[181]",
  "wb_data[182]", "wb_data[183]", "wb_data[184]", "wb_data[185]", "wb_data[186]", "wb_data[187]",
  "wb_data[188]", "wb_data[189]", "wb_data[190]", "wb_data[191]", "wb_data[250]", "wb_data[251]",
  "wb_data[252]", "wb_data[253]", "wb_data[254]", "wb_data[255]", "wb_data[256]", "wb_data[257]",
  "wb_data[258]", "wb_data[259]", "wb_data[260]", "wb_data[261]", "wb_data[262]", "wb_data[263]",
  "wb_data[264]", "wb_data[265]", "wb_data[266]", "wb_data[267]", "wb_data[268]", "wb_data[269]",
  "wb_data[270]", "wb_data[271]", "wb_data[272]", "wb_data[273]", "wb_data[274]", "wb_data[275]",
  "wb_data[276]", "wb_data[277]", "wb_data[278]", "wb_data[279]", "wb_data[280]", "wb_data[281]",
  "wb_data[282]", "wb_data[283]", "wb_data[284]", "wb_data[285]", "wb_data[286]", "wb_data[287]",
  "wb_data[346]", "wb_data[347]", "wb_data[348]", "wb_data[349]", "wb_data[350]", "wb_data[351]",
  "wb_data[352]", "wb_data[353]", "wb_data[354]", "wb_data[355]", "wb_data[356]", "wb_data[357]",
  "wb_data[358]", "wb_data[359]", "wb_data[360]", "wb_data[361]", "wb_data[362]", "wb_data[363]",
  "wb_data[364]", "wb_data[365]", "wb_data[366]", "wb_data[367]", "wb_data[368]", "wb_data[369]",
  "wb_data[370]", "wb_data[371]", "wb_data[372]", "wb_data[373]", "wb_data[374]", "wb_data[375]",
  "wb_data[376]", "wb_data[377]", "wb_data[378]", "wb_data[379]", "wb_data[380]", "wb_data[381]",
  "wb_data[382]", "wb_data[383]"]
reason = "zero fields of the record and the fixed opcode and zero fields of the writeback requests"

[[allow]]
what   = "unread_input"
names  = [
  "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
  "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]",
  "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]",
  "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]",
  "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]",
  "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]",
  "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]"]
reason = "command bits that neither the flush nor the fence format uses"
