# Top sign-off configuration of release 1.4.2, release 1.4.1 with the barrier and ring reset mends
include = "signoff/hailar_sched_950.limits.toml"
design = "designs/hailar_sched_1_4_2.json"
patience = 3

[files]
synth = "build/flow/hailar_sched/synth_3_0_1/hailar_sched.v"
def = "build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.def"
gds = "build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.gds"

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
sdc = ["constraints/hailar_sched_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hailar_sched_950_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/mend_3_0_1/src/sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/mend_3_0_1/src/sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sched_lane"
lef = "build/eco_1_4_1/sched_lane/abstract/sched_lane.lef"
gds = "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds"
lib = { slow = "build/eco_1_4_1/sched_lane/abstract/sched_lane_slow.lib", fast = "build/eco_1_4_1/sched_lane/abstract/sched_lane_fast.lib", typical = "build/eco_1_4_1/sched_lane/abstract/sched_lane_typical.lib" }
report = "build/signoff/sched_lane_1_4_1/report.json"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through a synchronizer in each domain"

# the ring reset into the clk side of the handshake
[[crossing]]
scheme = "reset"
from = ["u_ring_reset.hold[1]"]
reason = "the ring node's synchronized reset, asserted to the clk side's reset synchronizer and released through it, so that the clk side enters reset only after the node"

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
  ["M9", 8.160, 17.000],
  ["M9", 8.160, 21.000],
  ["M9", 8.160, 25.000],
  ["M9", 8.160, 29.000],
  ["M9", 8.160, 33.000],
  ["M9", 8.160, 67.000],
  ["M9", 8.160, 71.000],
  ["M9", 8.160, 75.000],
  ["M9", 8.160, 79.000],
  ["M9", 8.160, 83.000],
  ["M9", 8.160, 117.000],
  ["M9", 8.160, 121.000],
  ["M9", 8.160, 125.000],
  ["M9", 8.160, 129.000],
  ["M9", 8.160, 133.000],
  ["M9", 8.160, 167.000],
  ["M9", 8.160, 171.000],
  ["M9", 8.160, 175.000],
  ["M9", 8.160, 179.000],
  ["M9", 8.160, 183.000],
  ["M9", 8.160, 217.000],
  ["M9", 8.160, 221.000],
  ["M9", 8.160, 225.000],
  ["M9", 8.160, 229.000],
  ["M9", 8.160, 233.000],
  ["M9", 8.160, 267.000],
  ["M9", 8.160, 271.000],
  ["M9", 8.160, 275.000],
  ["M9", 8.160, 279.000],
  ["M9", 8.160, 283.000],
  ["M9", 8.160, 317.000],
  ["M9", 8.160, 321.000],
  ["M9", 8.160, 325.000],
  ["M9", 8.160, 329.000],
  ["M9", 8.160, 333.000],
  ["M9", 62.160, 17.000],
  ["M9", 62.160, 21.000],
  ["M9", 62.160, 25.000],
  ["M9", 62.160, 29.000],
  ["M9", 62.160, 33.000],
  ["M9", 62.160, 67.000],
  ["M9", 62.160, 71.000],
  ["M9", 62.160, 75.000],
  ["M9", 62.160, 79.000],
  ["M9", 62.160, 83.000],
  ["M9", 62.160, 117.000],
  ["M9", 62.160, 121.000],
  ["M9", 62.160, 125.000],
  ["M9", 62.160, 129.000],
  ["M9", 62.160, 133.000],
  ["M9", 62.160, 167.000],
  ["M9", 62.160, 171.000],
  ["M9", 62.160, 175.000],
  ["M9", 62.160, 179.000],
  ["M9", 62.160, 183.000],
  ["M9", 62.160, 217.000],
  ["M9", 62.160, 221.000],
  ["M9", 62.160, 225.000],
  ["M9", 62.160, 229.000],
  ["M9", 62.160, 233.000],
  ["M9", 62.160, 267.000],
  ["M9", 62.160, 271.000],
  ["M9", 62.160, 275.000],
  ["M9", 62.160, 279.000],
  ["M9", 62.160, 283.000],
  ["M9", 62.160, 317.000],
  ["M9", 62.160, 321.000],
  ["M9", 62.160, 325.000],
  ["M9", 62.160, 329.000],
  ["M9", 62.160, 333.000],
  ["M9", 116.160, 17.000],
  ["M9", 116.160, 21.000],
  ["M9", 116.160, 25.000],
  ["M9", 116.160, 29.000],
  ["M9", 116.160, 33.000],
  ["M9", 116.160, 67.000],
  ["M9", 116.160, 71.000],
  ["M9", 116.160, 75.000],
  ["M9", 116.160, 79.000],
  ["M9", 116.160, 83.000],
  ["M9", 116.160, 117.000],
  ["M9", 116.160, 121.000],
  ["M9", 116.160, 125.000],
  ["M9", 116.160, 129.000],
  ["M9", 116.160, 133.000],
  ["M9", 116.160, 167.000],
  ["M9", 116.160, 171.000],
  ["M9", 116.160, 175.000],
  ["M9", 116.160, 179.000],
  ["M9", 116.160, 183.000],
  ["M9", 116.160, 217.000],
  ["M9", 116.160, 221.000],
  ["M9", 116.160, 225.000],
  ["M9", 116.160, 229.000],
  ["M9", 116.160, 233.000],
  ["M9", 116.160, 267.000],
  ["M9", 116.160, 271.000],
  ["M9", 116.160, 275.000],
  ["M9", 116.160, 279.000],
  ["M9", 116.160, 283.000],
  ["M9", 116.160, 317.000],
  ["M9", 116.160, 321.000],
  ["M9", 116.160, 325.000],
  ["M9", 116.160, 329.000],
  ["M9", 116.160, 333.000]
]
sources.VSS = [
  ["M9", 5.160, 42.000],
  ["M9", 5.160, 46.000],
  ["M9", 5.160, 50.000],
  ["M9", 5.160, 54.000],
  ["M9", 5.160, 58.000],
  ["M9", 5.160, 92.000],
  ["M9", 5.160, 96.000],
  ["M9", 5.160, 100.000],
  ["M9", 5.160, 104.000],
  ["M9", 5.160, 108.000],
  ["M9", 5.160, 142.000],
  ["M9", 5.160, 146.000],
  ["M9", 5.160, 150.000],
  ["M9", 5.160, 154.000],
  ["M9", 5.160, 158.000],
  ["M9", 5.160, 192.000],
  ["M9", 5.160, 196.000],
  ["M9", 5.160, 200.000],
  ["M9", 5.160, 204.000],
  ["M9", 5.160, 208.000],
  ["M9", 5.160, 242.000],
  ["M9", 5.160, 246.000],
  ["M9", 5.160, 250.000],
  ["M9", 5.160, 254.000],
  ["M9", 5.160, 258.000],
  ["M9", 5.160, 292.000],
  ["M9", 5.160, 296.000],
  ["M9", 5.160, 300.000],
  ["M9", 5.160, 304.000],
  ["M9", 5.160, 308.000],
  ["M9", 59.160, 42.000],
  ["M9", 59.160, 46.000],
  ["M9", 59.160, 50.000],
  ["M9", 59.160, 54.000],
  ["M9", 59.160, 58.000],
  ["M9", 59.160, 92.000],
  ["M9", 59.160, 96.000],
  ["M9", 59.160, 100.000],
  ["M9", 59.160, 104.000],
  ["M9", 59.160, 108.000],
  ["M9", 59.160, 142.000],
  ["M9", 59.160, 146.000],
  ["M9", 59.160, 150.000],
  ["M9", 59.160, 154.000],
  ["M9", 59.160, 158.000],
  ["M9", 59.160, 192.000],
  ["M9", 59.160, 196.000],
  ["M9", 59.160, 200.000],
  ["M9", 59.160, 204.000],
  ["M9", 59.160, 208.000],
  ["M9", 59.160, 242.000],
  ["M9", 59.160, 246.000],
  ["M9", 59.160, 250.000],
  ["M9", 59.160, 254.000],
  ["M9", 59.160, 258.000],
  ["M9", 59.160, 292.000],
  ["M9", 59.160, 296.000],
  ["M9", 59.160, 300.000],
  ["M9", 59.160, 304.000],
  ["M9", 59.160, 308.000],
  ["M9", 113.160, 42.000],
  ["M9", 113.160, 46.000],
  ["M9", 113.160, 50.000],
  ["M9", 113.160, 54.000],
  ["M9", 113.160, 58.000],
  ["M9", 113.160, 92.000],
  ["M9", 113.160, 96.000],
  ["M9", 113.160, 100.000],
  ["M9", 113.160, 104.000],
  ["M9", 113.160, 108.000],
  ["M9", 113.160, 142.000],
  ["M9", 113.160, 146.000],
  ["M9", 113.160, 150.000],
  ["M9", 113.160, 154.000],
  ["M9", 113.160, 158.000],
  ["M9", 113.160, 192.000],
  ["M9", 113.160, 196.000],
  ["M9", 113.160, 200.000],
  ["M9", 113.160, 204.000],
  ["M9", 113.160, 208.000],
  ["M9", 113.160, 242.000],
  ["M9", 113.160, 246.000],
  ["M9", 113.160, 250.000],
  ["M9", 113.160, 254.000],
  ["M9", 113.160, 258.000],
  ["M9", 113.160, 292.000],
  ["M9", 113.160, 296.000],
  ["M9", 113.160, 300.000],
  ["M9", 113.160, 304.000],
  ["M9", 113.160, 308.000]
]

# Release 1.4.2 lays the top out again from the mended RTL in release 1.4's
# floorplan, which release 1.4.1 keeps, so its ports, pin shapes, pin order
# and outline are release 1.4.1's.
[frozen]
start = "build/flow/hailar_sched/results/asap7/hailar_sched/1_4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4.2 is a drop-in for release 1.4.1: a new layout of the mended RTL with release 1.4.1's die, pins and floorplan"

# target of release 1.1, kept at the grade's clock
[[goal]]
figure = "bench_max_first_read_wait_cycles"
max = 31

# targets of release 1.4, kept by release 1.4.2: margins that a later metal-only change can spend
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# fault for the project's flat timing bounds of release 1.4.2, planted in a copy
# run_check.sh keeps the CPUs that this run was given.
[[fault]]
name = "flat_setup_uncertainty"
patch = "tests/faults/flat_setup_950.patch"
command = "tests/faults/run_check.sh flat-timing-top-1.4.2"
says = "FAIL flat_bounds: func_SS"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.v",
  "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.spef",
  "build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.v",
  "build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.spef",
  "build/platform/asap7/lib/NLDM/*"
]

# fault for the spare-cell check of the top
[[fault]]
name = "spare_cluster_removed"
build = "tests/faults/run_check.sh fault-spares FAULT_DEF=build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.def"
command = "tests/faults/run_check.sh spares-top-1.4.2"
says = "spare_check: FAIL"
needs = [
  "build/flow/hailar_sched/results/asap7/hailar_sched/1_4_2/6_final.def",
  "build/platform/asap7/lef/*"
]
