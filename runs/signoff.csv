name,figure,value
cru,bench_latency_cycles,2333
cru,bench_symbols_per_cycle,2
cru,cell_area_um2,13724.8
cru,core_area_um2,31870.7
cru,die_area_um2,33463.5
cru,excepted_endpoints,1180
cru,exceptions,19
cru,hold_slack_ns,0.010836
cru,latency_spread,0
cru,max_delays_ns,0.741
cru,period_ns,0.741
cru,power_mw,116.844
cru,setup_slack_ns,0.010159
cru,synth_cells,82218
cru,timed_endpoints,74860
cru,wire_length_um,347384
