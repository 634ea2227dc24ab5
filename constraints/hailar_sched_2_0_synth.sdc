# Hailar-SCHED top, synthesis of release 2.0

source constraints/hailar_sched_2_0_func.sdc

# Map for 50 ps more than the functional mode asks. The mapping's own
# estimate met the clock with 3 ps missing, and the routed top read 50 ps
# worse on the statistics counters' carry chains.
set_clock_uncertainty -setup 85 [get_clocks clk]
