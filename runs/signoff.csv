name,figure,value
mgt,bench_hit_latency_cycles,7
mgt,bench_hit_latency_worst_cycles,8
mgt,bench_lookups_per_kcycle,996
mgt,bench_window_end_ns,51634
mgt,bench_window_start_ns,35633
mgt,cell_area_um2,6679.35
mgt,core_area_um2,45742.5
mgt,die_area_um2,48146.2
mgt,excepted_endpoints,10132
mgt,exceptions,18
mgt,hold_slack_ns,0.011868
mgt,max_delays_ns,19.0417
mgt,period_ns,1.0417
mgt,power_mw,89.0277
mgt,setup_slack_ns,0.045638
mgt,synth_cells,37093
mgt,timed_endpoints,34849
mgt,wire_length_um,612451
mgt_eco,bench_hit_latency_cycles,7
mgt_eco,bench_hit_latency_worst_cycles,8
mgt_eco,bench_lookups_per_kcycle,996
mgt_eco,bench_window_end_ns,51634
mgt_eco,bench_window_start_ns,35633
mgt_eco,cell_area_um2,6680.03
mgt_eco,core_area_um2,45742.5
mgt_eco,die_area_um2,48146.2
mgt_eco,excepted_endpoints,10132
mgt_eco,exceptions,18
mgt_eco,hold_slack_ns,0.012026
mgt_eco,max_delays_ns,20.0417
mgt_eco,period_ns,1
mgt_eco,power_mw,91.6343
mgt_eco,setup_slack_ns,0.021251
mgt_eco,synth_cells,37093
mgt_eco,timed_endpoints,34849
mgt_eco,wire_length_um,612465
