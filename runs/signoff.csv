name,figure,value
alkaid_cdr,bench_decision_errors,51648
alkaid_cdr,bench_pcs_bits,767328
alkaid_cdr,bench_pcs_cycles,6000
alkaid_cdr,cell_area_um2,1591.3
alkaid_cdr,core_area_um2,136402
alkaid_cdr,die_area_um2,141295
alkaid_cdr,excepted_endpoints,2416
alkaid_cdr,exceptions,16
alkaid_cdr,hold_slack_ns,0.004966
alkaid_cdr,macro_throughput_gbps,135.881
alkaid_cdr,max_delays_ns,15.941
alkaid_cdr,period_ns,0.941
alkaid_cdr,power_mw,133.789
alkaid_cdr,setup_slack_ns,0.187884
alkaid_cdr,synth_cells,8793
alkaid_cdr,timed_endpoints,10752
alkaid_cdr,wire_length_um,163825
alkaid_cdr_lock,cell_area_um2,1591.3
alkaid_cdr_lock,core_area_um2,136402
alkaid_cdr_lock,die_area_um2,141295
alkaid_cdr_lock,excepted_endpoints,2416
alkaid_cdr_lock,exceptions,16
alkaid_cdr_lock,hold_slack_ns,0.004966
alkaid_cdr_lock,max_delays_ns,15.941
alkaid_cdr_lock,period_ns,0.941
alkaid_cdr_lock,setup_slack_ns,0.187884
alkaid_cdr_lock,synth_cells,8793
alkaid_cdr_lock,timed_endpoints,10752
alkaid_cdr_lock,wire_length_um,163825
cdr_lane,bench_cycles,12360
cdr_lane,bench_decision_errors,13228
cdr_lane,bench_lane_cycles,11488
cdr_lane,bench_lane_symbols,91813
cdr_lane,cell_area_um2,4012.72
cdr_lane,core_area_um2,8393.41
cdr_lane,die_area_um2,8801.19
cdr_lane,excepted_endpoints,766
cdr_lane,exceptions,17
cdr_lane,hold_slack_ns,0.00633
cdr_lane,lane_symbols_per_cycle,7.99208
cdr_lane,max_delays_ns,15.941
cdr_lane,period_ns,0.941
cdr_lane,power_mw,13.1358
cdr_lane,setup_slack_ns,0.003383
cdr_lane,synth_cells,35984
cdr_lane,timed_endpoints,10450
cdr_lane,wire_length_um,138463
cdr_lane_lock,cell_area_um2,4012.72
cdr_lane_lock,core_area_um2,8393.41
cdr_lane_lock,die_area_um2,8801.19
cdr_lane_lock,excepted_endpoints,766
cdr_lane_lock,exceptions,17
cdr_lane_lock,hold_slack_ns,0.00633
cdr_lane_lock,max_delays_ns,15.941
cdr_lane_lock,period_ns,0.941
cdr_lane_lock,setup_slack_ns,0.003383
cdr_lane_lock,synth_cells,35984
cdr_lane_lock,timed_endpoints,10450
cdr_lane_lock,wire_length_um,138463
