# Hailar-SCHED top, derivative 3.0: the 950 MHz grade in a lower outline, for an array whose lanes stand closer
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
macro_mw.fakeram_256x64 = 4.5  # 4 mW at 850 MHz, scaled by 950/850

[[goal]]
figure = "bench_array_ops_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_pick_to_op_cycles"
max = 5

# outline of the derivative: at most 176 x 300 um, against 159.84 x 341.28 um
[[goal]]
figure = "die_width_um"
max = 176

[[goal]]
figure = "die_height_um"
max = 300

[[goal]]
figure = "die_area_um2"
max = 52800
