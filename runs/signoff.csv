name,figure,value
hailar_sched,bench_array_ops_per_cycle,3.987
hailar_sched,bench_fetch_latency_cycles,9
hailar_sched,bench_fetch_wait_cycles,26
hailar_sched,bench_pick_to_op_cycles,4
hailar_sched,bench_ring_response_cycles,5
hailar_sched,cell_area_um2,2909.86
hailar_sched,core_area_um2,46035.5
hailar_sched,die_area_um2,54550.2
hailar_sched,excepted_endpoints,2828
hailar_sched,exceptions,18
hailar_sched,hold_slack_ns,0.009967
hailar_sched,max_delays_ns,3.528
hailar_sched,period_ns,1.176
hailar_sched,power_mw,132.118
hailar_sched,setup_slack_ns,0.042457
hailar_sched,synth_cells,15102
hailar_sched,timed_endpoints,16826
hailar_sched,wire_length_um,331825
hailar_sched_1_1_2,bench_array_ops_per_cycle,3.991
hailar_sched_1_1_2,bench_fetch_latency_cycles,9
hailar_sched_1_1_2,bench_fetch_wait_cycles,14
hailar_sched_1_1_2,bench_first_read_wait_cycles,31
hailar_sched_1_1_2,bench_pick_to_op_cycles,4
hailar_sched_1_1_2,bench_ring_response_cycles,5
hailar_sched_1_1_2,cell_area_um2,3212.75
hailar_sched_1_1_2,core_area_um2,46035.5
hailar_sched_1_1_2,die_area_um2,54550.2
hailar_sched_1_1_2,excepted_endpoints,2828
hailar_sched_1_1_2,exceptions,18
hailar_sched_1_1_2,hold_slack_ns,0.010151
hailar_sched_1_1_2,max_delays_ns,3.528
hailar_sched_1_1_2,period_ns,1.176
hailar_sched_1_1_2,power_mw,132.996
hailar_sched_1_1_2,setup_slack_ns,0.005975
hailar_sched_1_1_2,synth_cells,16428
hailar_sched_1_1_2,timed_endpoints,17338
hailar_sched_1_1_2,wire_length_um,369257
hailar_sched_1_2,bench_array_ops_per_cycle,3.991
hailar_sched_1_2,bench_fetch_latency_cycles,9
hailar_sched_1_2,bench_fetch_wait_cycles,14
hailar_sched_1_2,bench_first_read_wait_cycles,31
hailar_sched_1_2,bench_pick_to_op_cycles,4
hailar_sched_1_2,bench_ring_response_cycles,5
hailar_sched_1_2,cell_area_um2,2811.07
hailar_sched_1_2,core_area_um2,46035.5
hailar_sched_1_2,die_area_um2,54550.2
hailar_sched_1_2,excepted_endpoints,2828
hailar_sched_1_2,exceptions,18
hailar_sched_1_2,hold_slack_ns,0.005964
hailar_sched_1_2,max_delays_ns,3.528
hailar_sched_1_2,period_ns,1.176
hailar_sched_1_2,power_mw,131.27
hailar_sched_1_2,setup_slack_ns,0.032726
hailar_sched_1_2,synth_cells,13951
hailar_sched_1_2,timed_endpoints,16826
hailar_sched_1_2,wire_length_um,331387
hailar_sched_1_4,bench_array_ops_per_cycle,3.991
hailar_sched_1_4,bench_fetch_latency_cycles,9
hailar_sched_1_4,bench_fetch_wait_cycles,14
hailar_sched_1_4,bench_first_read_wait_cycles,31
hailar_sched_1_4,bench_pick_to_op_cycles,4
hailar_sched_1_4,bench_ring_response_cycles,5
hailar_sched_1_4,cell_area_um2,2973.56
hailar_sched_1_4,core_area_um2,46035.5
hailar_sched_1_4,die_area_um2,54550.2
hailar_sched_1_4,excepted_endpoints,2828
hailar_sched_1_4,exceptions,18
hailar_sched_1_4,hold_slack_ns,0.009798
hailar_sched_1_4,max_delays_ns,3.156
hailar_sched_1_4,period_ns,1.052
hailar_sched_1_4,power_mw,147.566
hailar_sched_1_4,setup_slack_ns,0.021957
hailar_sched_1_4,synth_cells,13754
hailar_sched_1_4,timed_endpoints,16826
hailar_sched_1_4,wire_length_um,322347
hailar_sched_1_4_1,bench_array_ops_per_cycle,3.991
hailar_sched_1_4_1,bench_fetch_latency_cycles,9
hailar_sched_1_4_1,bench_fetch_wait_cycles,14
hailar_sched_1_4_1,bench_first_read_wait_cycles,31
hailar_sched_1_4_1,bench_pick_to_op_cycles,4
hailar_sched_1_4_1,bench_ring_response_cycles,5
hailar_sched_1_4_1,cell_area_um2,2973.56
hailar_sched_1_4_1,core_area_um2,46035.5
hailar_sched_1_4_1,die_area_um2,54550.2
hailar_sched_1_4_1,excepted_endpoints,2828
hailar_sched_1_4_1,exceptions,18
hailar_sched_1_4_1,hold_slack_ns,0.009798
hailar_sched_1_4_1,max_delays_ns,3.156
hailar_sched_1_4_1,period_ns,1.052
hailar_sched_1_4_1,power_mw,147.566
hailar_sched_1_4_1,setup_slack_ns,0.021959
hailar_sched_1_4_1,synth_cells,13754
hailar_sched_1_4_1,timed_endpoints,16826
hailar_sched_1_4_1,wire_length_um,322347
hailar_sched_1_4_2,bench_array_ops_per_cycle,3.991
hailar_sched_1_4_2,bench_fetch_latency_cycles,9
hailar_sched_1_4_2,bench_fetch_wait_cycles,14
hailar_sched_1_4_2,bench_first_read_wait_cycles,31
hailar_sched_1_4_2,bench_pick_to_op_cycles,4
hailar_sched_1_4_2,bench_ring_response_cycles,5
hailar_sched_1_4_2,cell_area_um2,3195.38
hailar_sched_1_4_2,core_area_um2,46035.5
hailar_sched_1_4_2,die_area_um2,54550.2
hailar_sched_1_4_2,excepted_endpoints,2828
hailar_sched_1_4_2,exceptions,18
hailar_sched_1_4_2,hold_slack_ns,0.010624
hailar_sched_1_4_2,max_delays_ns,3.156
hailar_sched_1_4_2,period_ns,1.052
hailar_sched_1_4_2,power_mw,147.647
hailar_sched_1_4_2,setup_slack_ns,0.034705
hailar_sched_1_4_2,synth_cells,15840
hailar_sched_1_4_2,timed_endpoints,17338
hailar_sched_1_4_2,wire_length_um,323507
hailar_sched_2_0,bench_array_ops_per_cycle,3.991
hailar_sched_2_0,bench_fetch_latency_cycles,9
hailar_sched_2_0,bench_fetch_wait_cycles,14
hailar_sched_2_0,bench_first_read_wait_cycles,31
hailar_sched_2_0,bench_pick_to_op_cycles,4
hailar_sched_2_0,bench_ring_response_cycles,5
hailar_sched_2_0,cell_area_um2,3454.48
hailar_sched_2_0,core_area_um2,44561.6
hailar_sched_2_0,die_area_um2,54550.2
hailar_sched_2_0,excepted_endpoints,2828
hailar_sched_2_0,exceptions,18
hailar_sched_2_0,hold_slack_ns,0.010944
hailar_sched_2_0,max_delays_ns,3.156
hailar_sched_2_0,period_ns,1.052
hailar_sched_2_0,power_mw,162.19
hailar_sched_2_0,setup_slack_ns,0.030908
hailar_sched_2_0,synth_cells,13748
hailar_sched_2_0,timed_endpoints,16986
hailar_sched_2_0,wire_length_um,383411
hailar_sched_2_0_1,bench_array_ops_per_cycle,3.991
hailar_sched_2_0_1,bench_fetch_latency_cycles,9
hailar_sched_2_0_1,bench_fetch_wait_cycles,14
hailar_sched_2_0_1,bench_first_read_wait_cycles,31
hailar_sched_2_0_1,bench_pick_to_op_cycles,4
hailar_sched_2_0_1,bench_ring_response_cycles,5
hailar_sched_2_0_1,cell_area_um2,3604.63
hailar_sched_2_0_1,core_area_um2,44561.6
hailar_sched_2_0_1,die_area_um2,54550.2
hailar_sched_2_0_1,excepted_endpoints,2828
hailar_sched_2_0_1,exceptions,18
hailar_sched_2_0_1,hold_slack_ns,0.011008
hailar_sched_2_0_1,max_delays_ns,3.156
hailar_sched_2_0_1,period_ns,1.052
hailar_sched_2_0_1,power_mw,162.314
hailar_sched_2_0_1,setup_slack_ns,0.028564
hailar_sched_2_0_1,synth_cells,16244
hailar_sched_2_0_1,timed_endpoints,17498
hailar_sched_2_0_1,wire_length_um,381726
hailar_sched_3_0,bench_array_ops_per_cycle,3.991
hailar_sched_3_0,bench_fetch_latency_cycles,9
hailar_sched_3_0,bench_fetch_wait_cycles,14
hailar_sched_3_0,bench_first_read_wait_cycles,31
hailar_sched_3_0,bench_pick_to_op_cycles,4
hailar_sched_3_0,bench_ring_response_cycles,5
hailar_sched_3_0,cell_area_um2,2891.37
hailar_sched_3_0,core_area_um2,50473.6
hailar_sched_3_0,die_area_um2,52504.6
hailar_sched_3_0,excepted_endpoints,2828
hailar_sched_3_0,exceptions,18
hailar_sched_3_0,hold_slack_ns,0.012139
hailar_sched_3_0,max_delays_ns,3.156
hailar_sched_3_0,period_ns,1.052
hailar_sched_3_0,power_mw,147.439
hailar_sched_3_0,setup_slack_ns,0.033261
hailar_sched_3_0,synth_cells,13810
hailar_sched_3_0,timed_endpoints,16826
hailar_sched_3_0,wire_length_um,288028
hailar_sched_3_0_1,bench_array_ops_per_cycle,3.991
hailar_sched_3_0_1,bench_fetch_latency_cycles,9
hailar_sched_3_0_1,bench_fetch_wait_cycles,14
hailar_sched_3_0_1,bench_first_read_wait_cycles,31
hailar_sched_3_0_1,bench_pick_to_op_cycles,4
hailar_sched_3_0_1,bench_ring_response_cycles,5
hailar_sched_3_0_1,cell_area_um2,3279.55
hailar_sched_3_0_1,core_area_um2,50473.6
hailar_sched_3_0_1,die_area_um2,52504.6
hailar_sched_3_0_1,excepted_endpoints,2828
hailar_sched_3_0_1,exceptions,18
hailar_sched_3_0_1,hold_slack_ns,0.010695
hailar_sched_3_0_1,max_delays_ns,3.156
hailar_sched_3_0_1,period_ns,1.052
hailar_sched_3_0_1,power_mw,147.734
hailar_sched_3_0_1,setup_slack_ns,0.039087
hailar_sched_3_0_1,synth_cells,15840
hailar_sched_3_0_1,timed_endpoints,17338
hailar_sched_3_0_1,wire_length_um,309470
hailar_sched_950,bench_array_ops_per_cycle,3.991
hailar_sched_950,bench_fetch_latency_cycles,9
hailar_sched_950,bench_fetch_wait_cycles,14
hailar_sched_950,bench_first_read_wait_cycles,31
hailar_sched_950,bench_pick_to_op_cycles,4
hailar_sched_950,bench_ring_response_cycles,5
hailar_sched_950,cell_area_um2,2919.37
hailar_sched_950,core_area_um2,46035.5
hailar_sched_950,die_area_um2,54550.2
hailar_sched_950,excepted_endpoints,2828
hailar_sched_950,exceptions,18
hailar_sched_950,hold_slack_ns,0.008619
hailar_sched_950,max_delays_ns,3.156
hailar_sched_950,period_ns,1.052
hailar_sched_950,power_mw,147.032
hailar_sched_950,setup_slack_ns,0.036334
hailar_sched_950,synth_cells,13754
hailar_sched_950,timed_endpoints,16826
hailar_sched_950,wire_length_um,322195
hailar_sched_eco,bench_array_ops_per_cycle,3.991
hailar_sched_eco,bench_fetch_latency_cycles,9
hailar_sched_eco,bench_fetch_wait_cycles,14
hailar_sched_eco,bench_first_read_wait_cycles,31
hailar_sched_eco,bench_pick_to_op_cycles,4
hailar_sched_eco,bench_ring_response_cycles,5
hailar_sched_eco,cell_area_um2,2909.86
hailar_sched_eco,core_area_um2,46035.5
hailar_sched_eco,die_area_um2,54550.2
hailar_sched_eco,excepted_endpoints,2828
hailar_sched_eco,exceptions,18
hailar_sched_eco,hold_slack_ns,0.009967
hailar_sched_eco,max_delays_ns,3.528
hailar_sched_eco,period_ns,1.176
hailar_sched_eco,power_mw,132.779
hailar_sched_eco,setup_slack_ns,0.042457
hailar_sched_eco,synth_cells,15102
hailar_sched_eco,timed_endpoints,16826
hailar_sched_eco,wire_length_um,331825
sched_lane,bench_array_ops_per_cycle,3.987
sched_lane,bench_fetch_latency_cycles,9
sched_lane,bench_fetch_wait_cycles,26
sched_lane,bench_pick_to_op_cycles,4
sched_lane,bench_ring_response_cycles,5
sched_lane,cell_area_um2,3642.54
sched_lane,core_area_um2,6492.18
sched_lane,die_area_um2,6852.6
sched_lane,excepted_endpoints,0
sched_lane,exceptions,2
sched_lane,hold_slack_ns,0.010332
sched_lane,period_ns,1.176
sched_lane,power_mw,19.2084
sched_lane,setup_slack_ns,0.05689
sched_lane,synth_cells,18015
sched_lane,timed_endpoints,22928
sched_lane,wire_length_um,149521
sched_lane_1_2,bench_array_ops_per_cycle,3.991
sched_lane_1_2,bench_fetch_latency_cycles,9
sched_lane_1_2,bench_fetch_wait_cycles,14
sched_lane_1_2,bench_first_read_wait_cycles,31
sched_lane_1_2,bench_pick_to_op_cycles,4
sched_lane_1_2,bench_ring_response_cycles,5
sched_lane_1_2,cell_area_um2,3564.47
sched_lane_1_2,core_area_um2,6492.18
sched_lane_1_2,die_area_um2,6852.6
sched_lane_1_2,excepted_endpoints,0
sched_lane_1_2,exceptions,2
sched_lane_1_2,hold_slack_ns,0.008555
sched_lane_1_2,period_ns,1.176
sched_lane_1_2,power_mw,19.0038
sched_lane_1_2,setup_slack_ns,0.033271
sched_lane_1_2,synth_cells,18031
sched_lane_1_2,timed_endpoints,22928
sched_lane_1_2,wire_length_um,148841
sched_lane_1_4,bench_array_ops_per_cycle,3.991
sched_lane_1_4,bench_fetch_latency_cycles,9
sched_lane_1_4,bench_fetch_wait_cycles,14
sched_lane_1_4,bench_first_read_wait_cycles,31
sched_lane_1_4,bench_pick_to_op_cycles,4
sched_lane_1_4,bench_ring_response_cycles,5
sched_lane_1_4,cell_area_um2,3656.94
sched_lane_1_4,core_area_um2,6492.18
sched_lane_1_4,die_area_um2,6852.6
sched_lane_1_4,excepted_endpoints,0
sched_lane_1_4,exceptions,2
sched_lane_1_4,hold_slack_ns,0.007823
sched_lane_1_4,period_ns,1.052
sched_lane_1_4,power_mw,21.3588
sched_lane_1_4,setup_slack_ns,0.026071
sched_lane_1_4,synth_cells,18744
sched_lane_1_4,timed_endpoints,22928
sched_lane_1_4,wire_length_um,147486
sched_lane_1_4_1,bench_array_ops_per_cycle,3.991
sched_lane_1_4_1,bench_fetch_latency_cycles,9
sched_lane_1_4_1,bench_fetch_wait_cycles,14
sched_lane_1_4_1,bench_first_read_wait_cycles,31
sched_lane_1_4_1,bench_pick_to_op_cycles,4
sched_lane_1_4_1,bench_ring_response_cycles,5
sched_lane_1_4_1,cell_area_um2,3656.94
sched_lane_1_4_1,core_area_um2,6492.18
sched_lane_1_4_1,die_area_um2,6852.6
sched_lane_1_4_1,excepted_endpoints,0
sched_lane_1_4_1,exceptions,2
sched_lane_1_4_1,hold_slack_ns,0.007835
sched_lane_1_4_1,period_ns,1.052
sched_lane_1_4_1,power_mw,21.3589
sched_lane_1_4_1,setup_slack_ns,0.026073
sched_lane_1_4_1,synth_cells,18873
sched_lane_1_4_1,timed_endpoints,22928
sched_lane_1_4_1,wire_length_um,147530
sched_lane_950,bench_array_ops_per_cycle,3.991
sched_lane_950,bench_fetch_latency_cycles,9
sched_lane_950,bench_fetch_wait_cycles,14
sched_lane_950,bench_first_read_wait_cycles,31
sched_lane_950,bench_pick_to_op_cycles,4
sched_lane_950,bench_ring_response_cycles,5
sched_lane_950,cell_area_um2,3627.82
sched_lane_950,core_area_um2,6492.18
sched_lane_950,die_area_um2,6852.6
sched_lane_950,excepted_endpoints,0
sched_lane_950,exceptions,2
sched_lane_950,hold_slack_ns,0.010304
sched_lane_950,period_ns,1.052
sched_lane_950,power_mw,21.2662
sched_lane_950,setup_slack_ns,0.028675
sched_lane_950,synth_cells,18744
sched_lane_950,timed_endpoints,22928
sched_lane_950,wire_length_um,146949
sched_lane_eco,bench_array_ops_per_cycle,3.991
sched_lane_eco,bench_fetch_latency_cycles,9
sched_lane_eco,bench_fetch_wait_cycles,14
sched_lane_eco,bench_first_read_wait_cycles,31
sched_lane_eco,bench_pick_to_op_cycles,4
sched_lane_eco,bench_ring_response_cycles,5
sched_lane_eco,cell_area_um2,3727.97
sched_lane_eco,core_area_um2,6492.18
sched_lane_eco,die_area_um2,6852.6
sched_lane_eco,excepted_endpoints,0
sched_lane_eco,exceptions,2
sched_lane_eco,hold_slack_ns,0.010332
sched_lane_eco,period_ns,1.176
sched_lane_eco,power_mw,19.3706
sched_lane_eco,setup_slack_ns,0.028011
sched_lane_eco,synth_cells,18031
sched_lane_eco,timed_endpoints,22928
sched_lane_eco,wire_length_um,159078
