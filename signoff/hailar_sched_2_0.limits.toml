# Hailar-SCHED top, derivative 2.0: the 950 MHz grade with each store bank built from four 256x32 macros
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each partition has 1%

[routing]
top_layer = "M7"               # signals on M1 to M7 at the top
top_supply_layer = "M9"        # M8 and M9 for power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052              # 950 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

# The lanes' own timing is unchanged by the grade, so the budgets stay in ns.
# west: kernel load and thread launch
[[timing.port]]
name = ["axi_*", "launch_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# east: lane links
[[timing.port]]
name = ["lane*_op_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["lane*_credit*", "lane*_wb_*"]
modes = ["func"]
input_ns = [0.0, 0.53]

# register ring, against ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
# The figure is added to the power that the macro's views give on the workload,
# about 2.7 mW an instance at 1.052 ns for either shape, so the grade analyses a
# 256x64 at about 7.2 mW. A 256x32 is estimated at 5/8 of a 256x64 (of the
# 256x64's 4 mW, 1 mW of decoder and control is kept and 3 mW of columns is
# halved), so it is analysed at 4.5 mW, and the store column at 72 mW against
# 57.6 mW in the grade.
macro_mw.fakeram7_256x32 = 1.8

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_pick_to_op_cycles"
max = 5

# outline of releases 1.0 to 1.4: 159.84 x 341.28 um, kept so that the derivative is a drop-in
[[goal]]
figure = "die_area_um2"
max = 54551

[[goal]]
figure = "die_width_um"
min = 159.83
max = 159.85

[[goal]]
figure = "die_height_um"
min = 341.27
max = 341.29
