# the bump plan and macro powers come from scripts/bump_sources.py
include = ["signoff/ofb_top.limits.toml", "signoff/ofb_top.bumps.toml"]
design = "design.json"
# The timing audit of the top walks every port twice and took 48 of its 60
# minutes in run 013; on a loaded machine it ran out (run 014).
patience = 6

[files]
synth = "build/ofb_top/synth.v"
def = "build/ofb_top/final.def"
gds = "build/ofb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofb_top.shift.sdc"]

# scan ports sit on the north edge beside the source and collector ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# the tester drives and samples every port on clk_scan while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "ofb_lane"
lef = "build/ofb_lane/14_ofb_lane.lef"
gds = "build/ofb_lane/final.gds"
lib = { slow = "build/ofb_lane/14_ofb_lane_slow.lib", typical = "build/ofb_lane/14_ofb_lane_typical.lib", fast = "build/ofb_lane/14_ofb_lane_fast.lib" }

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "the core reset enters through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_tx_n_*", "rst_rx_n_*"]
reason = "each link reset goes straight to its lane, whose own synchronizer in that clock catches it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and the RTL ties their scan outputs low; the lanes' chain-end registers keep their scan input on their data net"
