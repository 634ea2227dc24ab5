name,figure,value
hailar_sched,bench_array_ops_per_cycle,3.987
hailar_sched,bench_fetch_latency_cycles,9
hailar_sched,bench_fetch_wait_cycles,26
hailar_sched,bench_pick_to_op_cycles,4
hailar_sched,bench_ring_response_cycles,5
hailar_sched,cell_area_um2,3005.26
hailar_sched,core_area_um2,46035.5
hailar_sched,die_area_um2,54550.2
hailar_sched,excepted_endpoints,2828
hailar_sched,exceptions,18
hailar_sched,hold_slack_ns,0.001818
hailar_sched,max_delays_ns,3.528
hailar_sched,period_ns,1.176
hailar_sched,power_mw,131.902
hailar_sched,setup_slack_ns,0.043219
hailar_sched,synth_cells,15103
hailar_sched,timed_endpoints,16826
hailar_sched,wire_length_um,325570
sched_lane,bench_array_ops_per_cycle,3.987
sched_lane,bench_fetch_latency_cycles,9
sched_lane,bench_fetch_wait_cycles,26
sched_lane,bench_pick_to_op_cycles,4
sched_lane,bench_ring_response_cycles,5
sched_lane,cell_area_um2,3878.25
sched_lane,core_area_um2,6492.18
sched_lane,die_area_um2,6852.6
sched_lane,excepted_endpoints,0
sched_lane,exceptions,2
sched_lane,hold_slack_ns,0.016297
sched_lane,period_ns,1.176
sched_lane,power_mw,19.1307
sched_lane,setup_slack_ns,0.043414
sched_lane,synth_cells,18015
sched_lane,timed_endpoints,22928
sched_lane,wire_length_um,151017
