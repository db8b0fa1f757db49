name,figure,value
rsfec_lane,bench_lane_gbps,106.261
rsfec_lane,bench_latency_ns,146.719
rsfec_lane,cell_area_um2,13820.2
rsfec_lane,core_area_um2,25277.3
rsfec_lane,die_area_um2,26007.9
rsfec_lane,excepted_endpoints,656
rsfec_lane,exceptions,13
rsfec_lane,hold_slack_ns,0.008512
rsfec_lane,max_delays_ns,0.8
rsfec_lane,period_ns,0.9411
rsfec_lane,power_mw,39.3211
rsfec_lane,setup_slack_ns,0.010679
rsfec_lane,synth_cells,80168
rsfec_lane,timed_endpoints,44721
rsfec_lane,wire_length_um,676507
rsfec_top,bench_lane_gbps,106.261
rsfec_top,bench_latency_ns,146.719
rsfec_top,cell_area_um2,5009.16
rsfec_top,core_area_um2,143660
rsfec_top,die_area_um2,145477
rsfec_top,excepted_endpoints,502
rsfec_top,exceptions,13
rsfec_top,hold_slack_ns,-0.28545
rsfec_top,max_delays_ns,0.8
rsfec_top,period_ns,0.9411
rsfec_top,power_mw,290.402
rsfec_top,setup_slack_ns,0.011497
rsfec_top,synth_cells,14814
rsfec_top,timed_endpoints,24757
rsfec_top,wire_length_um,413891
