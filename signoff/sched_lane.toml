# Partition sign-off configuration
include = "signoff/sched_lane.limits.toml"
design = "designs/sched_lane.json"
patience = 2

[files]
synth = "build/flow/sched_lane/synth/sched_lane.v"
def = "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.def"
gds = "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.gds"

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
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports only"

[[coverage.exclude]]
module = "lane_thread_table"
text = ["default: begin"]
reason = "the thread state register holds only the six codes that reset and the transitions write, so codes 6 and 7 never occur"

# faults for the project's own checks, each planted in a copy
# run_check.sh keeps the CPUs that this run was given.
[[fault]]
name = "outline_aspect"
patch = "tests/faults/lane_aspect.patch"
command = "tests/faults/run_check.sh check-floorplan-partition"
says = "FAIL aspect ratio"
needs = ["build/flow/sched_lane/results/asap7/sched_lane/base/3_place.odb"]

[[fault]]
name = "register_off_tree"
build = "tests/faults/cut_clock_pin.sh"
command = "tests/faults/run_check.sh clocks-lane"
says = "FAIL registers clocked"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v",
  "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.spef",
  "build/platform/asap7/lib/NLDM/*"
]

[[fault]]
name = "scan_report_short"
build = "tests/faults/drop_scan_row.sh"
command = "tests/faults/run_check.sh scan-lane"
says = "scan_shift: sched_lane FAIL"
needs = ["build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v"]

[[fault]]
name = "slvt_buffers"
build = "tests/faults/slvt_swap.sh build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v"
command = "tests/faults/run_check.sh slvt-final-lane"
says = "vt_share: FAIL"
needs = ["build/flow/sched_lane/results/asap7/sched_lane/base/6_final.v"]
