# Partition sign-off configuration of release 1.4.1, the stall-count fix as a metal-only ECO
include = "signoff/sched_lane_950.limits.toml"
design = "designs/sched_lane_1_4_1.json"
patience = 2

[files]
synth = "build/eco_1_4_1/sched_lane/synth/sched_lane.v"
def = "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.def"
gds = "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds"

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
model = ["build/eco_1_4_1/src/sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports only"

[[coverage.exclude]]
module = "lane_thread_table"
text = ["default: begin"]
reason = "the thread state register holds only the six codes that reset and the transitions write, so codes 6 and 7 never occur"

# Release 1.4's routed partition is the start. The change may touch only
# the signal wires and vias of M1 to M5, and the new wires stay on M1 to M3
# (the specification's ECO section). The layers above, with the supply
# straps on M6, keep release 1.4's wires, vias and fill.
[frozen]
start = "build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4.1 gates the stall pulse with the lane's enable on two spare cells of release 1.4, a change of metal and vias only"

# targets of release 1.1, kept at the grade's clock
[[goal]]
figure = "bench_max_first_read_wait_cycles"
max = 31

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

# targets of release 1.4.1: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# fault for the layer comparison with release 1.4's GDS, planted in a copy
[[fault]]
name = "gds_cell_moved"
build = "tests/faults/run_check.sh fault-gds-cell FAULT_GDS=build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds"
command = "tests/faults/run_check.sh compare-gds-lane-1.4.1"
says = "compare_gds_layers: sched_lane FAIL"
needs = [
  "build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.gds",
  "build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds"
]
