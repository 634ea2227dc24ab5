# Partition sign-off configuration of the read-port ECO (release 1.1)
include = "signoff/sched_lane.limits.toml"
design = "designs/sched_lane_eco.json"
patience = 2

[files]
synth = "build/eco/sched_lane/synth/sched_lane.v"
def = "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.def"
gds = "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.gds"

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

# the released routed partition is the start
[frozen]
start = "build/flow/sched_lane/results/asap7/sched_lane/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO removes these 74 released cells: 73 gates of the refill pointer's
# next state and one address buffer (rebuffer3166), which drove only the
# pointer's D pins and the read-port pins that the added cells now drive.
# The ECO script writes their names to its report 6_0_eco_removed.txt.
except = [
  "_19706_", "_19722_", "_19723_", "_19724_", "_19727_", "_19744_", "_19745_", "_19746_",
  "_19763_", "_22130_", "_22131_", "_22132_", "_22257_", "_22258_", "_22259_", "_22260_",
  "_22261_", "_22262_", "_22263_", "_22264_", "_22265_", "_22266_", "_22267_", "_22268_",
  "_22269_", "_22270_", "_22271_", "_22272_", "_22273_", "_22274_", "_22275_", "_22276_",
  "_22277_", "_22278_", "_22279_", "_22280_", "_22281_", "_22282_", "_22283_", "_22284_",
  "_22285_", "_22286_", "_22287_", "_22288_", "_22289_", "_22290_", "_22291_", "_22292_",
  "_22293_", "_22294_", "_22295_", "_22296_", "_22297_", "_22298_", "_22299_", "_22300_",
  "_22301_", "_22302_", "_22303_", "_22304_", "_22305_", "_22306_", "_22307_", "_22308_",
  "_22309_", "_22310_", "_22311_", "_22312_", "_22313_", "_22314_", "_22315_", "_22316_",
  "_22317_", "rebuffer3166"
]
reason = "release 1.1 changes only the read port's priority: its cells are added beside the released layout, and the released logic that fed only the moved pins is removed"

# targets of the ECO
[[goal]]
figure = "bench_max_first_read_wait_cycles"
max = 31

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

# faults for the project's own checks on the ECO, each planted in a copy
# run_check.sh keeps the CPUs that this run was given.
[[fault]]
name = "scan_flop_bypassed"
build = "tests/faults/run_check.sh fault-database FAULT_SCRIPT=tests/faults/bypass_scan_flop.tcl FAULT_DB=build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.odb"
command = "tests/faults/run_check.sh final-chains-lane-eco"
says = "forks after"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.odb",
  "build/flow/sched_lane/reports/asap7/sched_lane/base/scan_chains.tsv"
]

[[fault]]
name = "reset_x_patched"
patch = "tests/faults/awready_reset.patch"
command = "tests/faults/run_check.sh reset-x-eco"
says = "axi_awready is unknown"

[[fault]]
name = "outline_aspect"
patch = "tests/faults/lane_aspect.patch"
command = "tests/faults/run_check.sh check-floorplan-partition-eco"
says = "FAIL aspect ratio"
needs = ["build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.odb"]

[[fault]]
name = "slvt_buffers"
build = "tests/faults/slvt_swap.sh build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.v"
command = "tests/faults/run_check.sh slvt-final-lane-eco"
says = "vt_share: FAIL"
needs = ["build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.v"]
