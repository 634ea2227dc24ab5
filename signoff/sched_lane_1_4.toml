# Partition sign-off configuration of release 1.4, the 950 MHz grade with spare cells
include = "signoff/sched_lane_950.limits.toml"
design = "designs/sched_lane_1_4.json"
patience = 2

[files]
synth = "build/flow/sched_lane/synth_950/sched_lane.v"
def = "build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.def"
gds = "build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# port budgets: every port is registered on both sides of the partition edge
# The scan inputs have an entry of their own below, because their earliest
# arrival comes from the top's wires, so this entry names every other port.
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "scan_out*", "cfg_*", "launch_*", "fetch_*", "bar_*", "op_*", "credit",
        "wb_*", "stat_*"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fetch_rsp_*", "bar_release*", "launch_*", "cfg_*", "stat_clear", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["fetch_req_*", "bar_arrive_*", "stat_issue", "stat_stall", "stat_fetch_*", "stat_error*"]
modes = ["func"]
output_ns = [-0.03, 0.6]

# east ports: the top's port buffers and wires, and its budgets' reference
# register, take about 90 ps more than the top's own east budgets
[[timing.port]]
name = ["op_*"]
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["credit", "wb_*"]
modes = ["func"]
input_ns = [-0.01, 0.63]

# Scan ports: the top's wires to its north scan ports take 230 to 250 ps of
# the grade's cycle and bring each scan input 20 ps after the partition's
# mean clock arrival at the earliest (the specification's budget section).
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.83]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.83]

[[mode]]
name = "func"
sdc = ["constraints/sched_lane_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_lane_950_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports only"

[[coverage.exclude]]
module = "lane_thread_table"
text = ["default: begin"]
reason = "the thread state register holds only the six codes that reset and the transitions write, so codes 6 and 7 never occur"

# The layout is new; the block's edge is release 1.3's.
[frozen]
start = "build/flow/sched_lane/results/asap7/sched_lane/950/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the grade's partition out again with spare cells inside release 1.3's outline, pins and pin order, so that it drops into the top as release 1.3's does"

# targets of release 1.1, kept at the grade's clock
[[goal]]
figure = "bench_max_first_read_wait_cycles"
max = 31

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

# targets of release 1.4: margins that a later metal-only change can spend
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# fault for the spare-cell check, planted in a copy
[[fault]]
name = "spare_cluster_removed"
build = "tests/faults/run_check.sh fault-spares FAULT_DEF=build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.def"
command = "tests/faults/run_check.sh spares-lane-1.4"
says = "spare_check: FAIL"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.def",
  "build/platform/asap7/lef/*"
]
