# Top sign-off configuration
include = "signoff/hailar_sched.limits.toml"
design = "designs/hailar_sched.json"
patience = 3

[files]
synth = "build/flow/hailar_sched/synth/hailar_sched.v"
def = "build/flow/hailar_sched/results/asap7/hailar_sched/base/6_final.def"
gds = "build/flow/hailar_sched/results/asap7/hailar_sched/base/6_final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# port budgets beyond the locked ones
# Scan ports carry nothing in func, where scan enable is held low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# shift mode keeps the functional budgets, and scan ports get the west ones
[[timing.port]]
name = ["axi_*", "launch_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["lane*_op_*"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["lane*_credit*", "lane*_wb_*"]
modes = ["shift"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/hailar_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hailar_sched_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sched_lane"
lef = "build/flow/sched_lane/abstract/sched_lane.lef"
gds = "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.gds"
lib = { slow = "build/flow/sched_lane/abstract/sched_lane_slow.lib", fast = "build/flow/sched_lane/abstract/sched_lane_fast.lib", typical = "build/flow/sched_lane/abstract/sched_lane_typical.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through a synchronizer in each domain"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_port.acknowledge"]
reason = "request and acknowledge toggles cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_index", "u_ring_node.request_data"]
reason = "held from before the request rises until the acknowledge returns, and used in clk only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.response_error", "u_ring_port.response_data"]
reason = "held from the acknowledge until the request drops, and taken in ring_clk only with the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports only"

# supply bumps, 50 um apart on each rail, as five points along the M9 strap
# under each 16 um pad (written by the floorplan as power_sources.toml)
[power]
sources.VDD = [
  ["M9", 11.360, 17.000],
  ["M9", 11.360, 21.000],
  ["M9", 11.360, 25.000],
  ["M9", 11.360, 29.000],
  ["M9", 11.360, 33.000],
  ["M9", 11.360, 67.000],
  ["M9", 11.360, 71.000],
  ["M9", 11.360, 75.000],
  ["M9", 11.360, 79.000],
  ["M9", 11.360, 83.000],
  ["M9", 11.360, 117.000],
  ["M9", 11.360, 121.000],
  ["M9", 11.360, 125.000],
  ["M9", 11.360, 129.000],
  ["M9", 11.360, 133.000],
  ["M9", 11.360, 167.000],
  ["M9", 11.360, 171.000],
  ["M9", 11.360, 175.000],
  ["M9", 11.360, 179.000],
  ["M9", 11.360, 183.000],
  ["M9", 11.360, 217.000],
  ["M9", 11.360, 221.000],
  ["M9", 11.360, 225.000],
  ["M9", 11.360, 229.000],
  ["M9", 11.360, 233.000],
  ["M9", 11.360, 267.000],
  ["M9", 11.360, 271.000],
  ["M9", 11.360, 275.000],
  ["M9", 11.360, 279.000],
  ["M9", 11.360, 283.000],
  ["M9", 11.360, 317.000],
  ["M9", 11.360, 321.000],
  ["M9", 11.360, 325.000],
  ["M9", 11.360, 329.000],
  ["M9", 11.360, 333.000],
  ["M9", 61.360, 17.000],
  ["M9", 61.360, 21.000],
  ["M9", 61.360, 25.000],
  ["M9", 61.360, 29.000],
  ["M9", 61.360, 33.000],
  ["M9", 61.360, 67.000],
  ["M9", 61.360, 71.000],
  ["M9", 61.360, 75.000],
  ["M9", 61.360, 79.000],
  ["M9", 61.360, 83.000],
  ["M9", 61.360, 117.000],
  ["M9", 61.360, 121.000],
  ["M9", 61.360, 125.000],
  ["M9", 61.360, 129.000],
  ["M9", 61.360, 133.000],
  ["M9", 61.360, 167.000],
  ["M9", 61.360, 171.000],
  ["M9", 61.360, 175.000],
  ["M9", 61.360, 179.000],
  ["M9", 61.360, 183.000],
  ["M9", 61.360, 217.000],
  ["M9", 61.360, 221.000],
  ["M9", 61.360, 225.000],
  ["M9", 61.360, 229.000],
  ["M9", 61.360, 233.000],
  ["M9", 61.360, 267.000],
  ["M9", 61.360, 271.000],
  ["M9", 61.360, 275.000],
  ["M9", 61.360, 279.000],
  ["M9", 61.360, 283.000],
  ["M9", 61.360, 317.000],
  ["M9", 61.360, 321.000],
  ["M9", 61.360, 325.000],
  ["M9", 61.360, 329.000],
  ["M9", 61.360, 333.000],
  ["M9", 111.360, 17.000],
  ["M9", 111.360, 21.000],
  ["M9", 111.360, 25.000],
  ["M9", 111.360, 29.000],
  ["M9", 111.360, 33.000],
  ["M9", 111.360, 67.000],
  ["M9", 111.360, 71.000],
  ["M9", 111.360, 75.000],
  ["M9", 111.360, 79.000],
  ["M9", 111.360, 83.000],
  ["M9", 111.360, 117.000],
  ["M9", 111.360, 121.000],
  ["M9", 111.360, 125.000],
  ["M9", 111.360, 129.000],
  ["M9", 111.360, 133.000],
  ["M9", 111.360, 167.000],
  ["M9", 111.360, 171.000],
  ["M9", 111.360, 175.000],
  ["M9", 111.360, 179.000],
  ["M9", 111.360, 183.000],
  ["M9", 111.360, 217.000],
  ["M9", 111.360, 221.000],
  ["M9", 111.360, 225.000],
  ["M9", 111.360, 229.000],
  ["M9", 111.360, 233.000],
  ["M9", 111.360, 267.000],
  ["M9", 111.360, 271.000],
  ["M9", 111.360, 275.000],
  ["M9", 111.360, 279.000],
  ["M9", 111.360, 283.000],
  ["M9", 111.360, 317.000],
  ["M9", 111.360, 321.000],
  ["M9", 111.360, 325.000],
  ["M9", 111.360, 329.000],
  ["M9", 111.360, 333.000]
]
sources.VSS = [
  ["M9", 8.160, 42.000],
  ["M9", 8.160, 46.000],
  ["M9", 8.160, 50.000],
  ["M9", 8.160, 54.000],
  ["M9", 8.160, 58.000],
  ["M9", 8.160, 92.000],
  ["M9", 8.160, 96.000],
  ["M9", 8.160, 100.000],
  ["M9", 8.160, 104.000],
  ["M9", 8.160, 108.000],
  ["M9", 8.160, 142.000],
  ["M9", 8.160, 146.000],
  ["M9", 8.160, 150.000],
  ["M9", 8.160, 154.000],
  ["M9", 8.160, 158.000],
  ["M9", 8.160, 192.000],
  ["M9", 8.160, 196.000],
  ["M9", 8.160, 200.000],
  ["M9", 8.160, 204.000],
  ["M9", 8.160, 208.000],
  ["M9", 8.160, 242.000],
  ["M9", 8.160, 246.000],
  ["M9", 8.160, 250.000],
  ["M9", 8.160, 254.000],
  ["M9", 8.160, 258.000],
  ["M9", 8.160, 292.000],
  ["M9", 8.160, 296.000],
  ["M9", 8.160, 300.000],
  ["M9", 8.160, 304.000],
  ["M9", 8.160, 308.000],
  ["M9", 58.160, 42.000],
  ["M9", 58.160, 46.000],
  ["M9", 58.160, 50.000],
  ["M9", 58.160, 54.000],
  ["M9", 58.160, 58.000],
  ["M9", 58.160, 92.000],
  ["M9", 58.160, 96.000],
  ["M9", 58.160, 100.000],
  ["M9", 58.160, 104.000],
  ["M9", 58.160, 108.000],
  ["M9", 58.160, 142.000],
  ["M9", 58.160, 146.000],
  ["M9", 58.160, 150.000],
  ["M9", 58.160, 154.000],
  ["M9", 58.160, 158.000],
  ["M9", 58.160, 192.000],
  ["M9", 58.160, 196.000],
  ["M9", 58.160, 200.000],
  ["M9", 58.160, 204.000],
  ["M9", 58.160, 208.000],
  ["M9", 58.160, 242.000],
  ["M9", 58.160, 246.000],
  ["M9", 58.160, 250.000],
  ["M9", 58.160, 254.000],
  ["M9", 58.160, 258.000],
  ["M9", 58.160, 292.000],
  ["M9", 58.160, 296.000],
  ["M9", 58.160, 300.000],
  ["M9", 58.160, 304.000],
  ["M9", 58.160, 308.000],
  ["M9", 108.160, 42.000],
  ["M9", 108.160, 46.000],
  ["M9", 108.160, 50.000],
  ["M9", 108.160, 54.000],
  ["M9", 108.160, 58.000],
  ["M9", 108.160, 92.000],
  ["M9", 108.160, 96.000],
  ["M9", 108.160, 100.000],
  ["M9", 108.160, 104.000],
  ["M9", 108.160, 108.000],
  ["M9", 108.160, 142.000],
  ["M9", 108.160, 146.000],
  ["M9", 108.160, 150.000],
  ["M9", 108.160, 154.000],
  ["M9", 108.160, 158.000],
  ["M9", 108.160, 192.000],
  ["M9", 108.160, 196.000],
  ["M9", 108.160, 200.000],
  ["M9", 108.160, 204.000],
  ["M9", 108.160, 208.000],
  ["M9", 108.160, 242.000],
  ["M9", 108.160, 246.000],
  ["M9", 108.160, 250.000],
  ["M9", 108.160, 254.000],
  ["M9", 108.160, 258.000],
  ["M9", 108.160, 292.000],
  ["M9", 108.160, 296.000],
  ["M9", 108.160, 300.000],
  ["M9", 108.160, 304.000],
  ["M9", 108.160, 308.000]
]
