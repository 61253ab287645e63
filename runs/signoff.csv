name,figure,value
cdr_lane,bench_cycles,53474
cdr_lane,cell_area_um2,4859.19
cdr_lane,core_area_um2,8393.41
cdr_lane,die_area_um2,8801.19
cdr_lane,excepted_endpoints,766
cdr_lane,exceptions,17
cdr_lane,hold_slack_ns,0.007828
cdr_lane,max_delays_ns,15.941
cdr_lane,period_ns,0.941
cdr_lane,power_mw,10.0553
cdr_lane,setup_slack_ns,0.008403
cdr_lane,synth_cells,38298
cdr_lane,timed_endpoints,10438
cdr_lane,wire_length_um,152104
