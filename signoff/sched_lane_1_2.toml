# Partition sign-off configuration of release 1.2
include = "signoff/sched_lane.limits.toml"
design = "designs/sched_lane_eco.json"
patience = 2

[files]
synth = "build/eco/sched_lane/synth/sched_lane.v"
def = "build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.def"
gds = "build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# port budgets: every port is registered on both sides of the partition edge
[[timing.port]]
name = "*"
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
output_ns = [0.0, 0.6]

[[mode]]
name = "func"
sdc = ["constraints/sched_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_lane_shift.sdc"]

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

# The layout is new; the block's edge is release 1.1.1's.
[frozen]
start = "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays the partition out again from the release 1.1 RTL inside the released outline, pins and pin order, so that it drops into the top as release 1.1.1's did"

# margins of release 1.2
# Its power, area, leakage and hold-buffer targets are the project's own
# checks in make signoff (mk/release_1_2_checks.mk), where a target that stays
# open is listed in signoff/pending.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# targets of release 1.1, kept
[[goal]]
figure = "bench_max_first_read_wait_cycles"
max = 31

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9


# fault for the project's hold buffer targets of release 1.2, planted in a copy
# run_check.sh keeps the CPUs that this run was given.
[[fault]]
name = "hold_buffers_renamed"
build = "tests/faults/run_check.sh fault-database FAULT_SCRIPT=tests/faults/hold_buffers_1_2.tcl FAULT_DB=build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.odb"
command = "tests/faults/run_check.sh cell-counts-1.2"
says = "FAIL hold_targets: sched_lane"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.odb",
  "build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.spef",
  "build/flow/hailar_sched/results/asap7/hailar_sched/1_2/6_final.odb",
  "build/flow/hailar_sched/results/asap7/hailar_sched/1_2/6_final.spef",
  "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.odb",
  "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.spef",
  "build/flow/hailar_sched/results/asap7/hailar_sched/base/6_final.odb",
  "build/flow/hailar_sched/results/asap7/hailar_sched/base/6_final.spef",
  "build/flow/sched_lane/abstract_1_2/*",
  "build/eco/sched_lane/abstract/*",
  "build/platform/asap7/lib/NLDM/*"
]
