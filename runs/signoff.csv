name,figure,value
cru,bench_latency_cycles,2333
cru,bench_symbols_per_cycle,2
cru,cell_area_um2,13651.6
cru,core_area_um2,31870.7
cru,die_area_um2,33463.5
cru,excepted_endpoints,1180
cru,exceptions,19
cru,hold_slack_ns,0.008396
cru,latency_spread,0
cru,max_delays_ns,0.741
cru,period_ns,0.741
cru,power_mw,80.9919
cru,setup_slack_ns,0.012212
cru,synth_cells,81598
cru,timed_endpoints,74940
cru,wire_length_um,347016
cru_1g5,bench_latency_cycles,2333
cru_1g5,bench_symbols_per_cycle,2
cru_1g5,cell_area_um2,14367.1
cru_1g5,core_area_um2,31870.7
cru_1g5,die_area_um2,33463.5
cru_1g5,excepted_endpoints,1180
cru_1g5,exceptions,19
cru_1g5,hold_slack_ns,0.004237
cru_1g5,latency_spread,0
cru_1g5,max_delays_ns,0.667
cru_1g5,period_ns,0.667
cru_1g5,power_mw,89.542
cru_1g5,setup_slack_ns,0.012251
cru_1g5,synth_cells,86105
cru_1g5,timed_endpoints,77264
cru_1g5,wire_length_um,352607
cru_1g5_eco,bench_latency_cycles,2333
cru_1g5_eco,bench_symbols_per_cycle,2
cru_1g5_eco,cell_area_um2,14461.6
cru_1g5_eco,core_area_um2,31870.7
cru_1g5_eco,die_area_um2,33463.5
cru_1g5_eco,excepted_endpoints,1180
cru_1g5_eco,exceptions,19
cru_1g5_eco,hold_slack_ns,0.010358
cru_1g5_eco,latency_spread,0
cru_1g5_eco,max_delays_ns,0.667
cru_1g5_eco,period_ns,0.667
cru_1g5_eco,power_mw,91.2311
cru_1g5_eco,setup_slack_ns,0.010497
cru_1g5_eco,synth_cells,85470
cru_1g5_eco,timed_endpoints,77246
cru_1g5_eco,wire_length_um,353239
cru_eco,bench_latency_cycles,2333
cru_eco,bench_symbols_per_cycle,2
cru_eco,cell_area_um2,13727.9
cru_eco,core_area_um2,31870.7
cru_eco,die_area_um2,33463.5
cru_eco,excepted_endpoints,1180
cru_eco,exceptions,19
cru_eco,hold_slack_ns,0.010836
cru_eco,latency_spread,0
cru_eco,max_delays_ns,0.741
cru_eco,period_ns,0.741
cru_eco,power_mw,116.845
cru_eco,setup_slack_ns,0.010159
cru_eco,synth_cells,82106
cru_eco,timed_endpoints,74860
cru_eco,wire_length_um,347905
cru_w,bench_latency_cycles,2333
cru_w,bench_symbols_per_cycle,2
cru_w,cell_area_um2,14476.1
cru_w,core_area_um2,31870.7
cru_w,die_area_um2,33463.5
cru_w,excepted_endpoints,1180
cru_w,exceptions,19
cru_w,hold_slack_ns,0.01042
cru_w,latency_spread,0
cru_w,max_delays_ns,0.667
cru_w,period_ns,0.667
cru_w,power_mw,87.0419
cru_w,setup_slack_ns,0.012291
cru_w,synth_cells,84683
cru_w,timed_endpoints,77982
cru_w,wire_length_um,353773
