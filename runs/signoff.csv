name,figure,value
rsfec_lane,bench_lane_gbps,106.279
rsfec_lane,bench_latency_ns,145.49
rsfec_lane,cell_area_um2,13352.1
rsfec_lane,core_area_um2,25031.9
rsfec_lane,die_area_um2,25757.8
rsfec_lane,excepted_endpoints,638
rsfec_lane,exceptions,13
rsfec_lane,hold_slack_ns,-0.021316
rsfec_lane,max_delays_ns,0.8
rsfec_lane,period_ns,0.9411
rsfec_lane,power_mw,36.8286
rsfec_lane,setup_slack_ns,-0.019005
rsfec_lane,synth_cells,78324
rsfec_lane,timed_endpoints,42602
rsfec_lane,wire_length_um,585782
