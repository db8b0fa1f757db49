name,figure,value
rsfec_lane,bench_lane_gbps,106.279
rsfec_lane,bench_latency_ns,145.49
rsfec_lane,cell_area_um2,13661.7
rsfec_lane,core_area_um2,25277.3
rsfec_lane,die_area_um2,26007.9
rsfec_lane,excepted_endpoints,644
rsfec_lane,exceptions,13
rsfec_lane,hold_slack_ns,-0.007554
rsfec_lane,max_delays_ns,0.8
rsfec_lane,period_ns,0.9411
rsfec_lane,power_mw,39.0853
rsfec_lane,setup_slack_ns,0.009784
rsfec_lane,synth_cells,79404
rsfec_lane,timed_endpoints,43981
rsfec_lane,wire_length_um,669741
rsfec_top,bench_lane_gbps,106.279
rsfec_top,bench_latency_ns,145.49
rsfec_top,cell_area_um2,4605.69
rsfec_top,core_area_um2,143660
rsfec_top,die_area_um2,145477
rsfec_top,excepted_endpoints,500
rsfec_top,exceptions,13
rsfec_top,hold_slack_ns,-0.288353
rsfec_top,max_delays_ns,0.8
rsfec_top,period_ns,0.9411
rsfec_top,power_mw,286.576
rsfec_top,setup_slack_ns,-0.027631
rsfec_top,synth_cells,14807
rsfec_top,timed_endpoints,24665
rsfec_top,wire_length_um,373474
