# Hailar-SCHED partition, 950 MHz grade: one lane's front end, placed four times
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M5"               # signals on M1 to M5 in partitions

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052              # 950 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeregfile_64x64 = 2.8   # 2.5 mW at 850 MHz, scaled by 950/850

[[goal]]
figure = "bench_max_pick_to_op_cycles"
max = 5

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 9

# outline of the 850 MHz releases: 101.52 x 67.50 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6853
