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
from = ["u_ring_node.*", "u_ring_port.*"]
reason = "request and acknowledge toggles cross through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports only"
