# Hailar-SCHED top, synthesis at the 950 MHz grade

source constraints/hailar_sched_950_func.sdc

# Map for 50 ps more than the functional mode asks. The mapping's own
# estimate met the clock with 3 ps missing, and the routed top read 50 ps
# worse on the statistics counters' carry chains.
set_clock_uncertainty -setup 85 [get_clocks clk]
