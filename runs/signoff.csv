name,figure,value
puku_channel,bench_cycles,27374
puku_channel,bench_latency_edge_spread_cycles,0.9396
puku_channel,bench_latency_max_cycles,10.3631
puku_channel,bench_latency_min_cycles,9.425
puku_channel,bench_latency_spread_cycles,0.9381
puku_channel,bench_release_interval_cycles,4.168
puku_channel,bench_update_pct,100
puku_channel,cell_area_um2,439508
puku_channel,core_area_um2,844665
puku_channel,die_area_um2,868905
puku_channel,excepted_endpoints,256
puku_channel,exceptions,5
puku_channel,hold_slack_ns,0.09429
puku_channel,multicycles,3
puku_channel,period_ns,8
puku_channel,power_mw,6.49173
puku_channel,setup_slack_ns,0.743162
puku_channel,synth_cells,21756
puku_channel,timed_endpoints,17958
puku_channel,wire_length_um,1.26254e+06
puku_rng,bench_cycles,27374
puku_rng,bench_latency_edge_spread_cycles,0.9396
puku_rng,bench_latency_max_cycles,10.3631
puku_rng,bench_latency_min_cycles,9.425
puku_rng,bench_latency_spread_cycles,0.9381
puku_rng,bench_release_interval_cycles,4.168
puku_rng,bench_update_pct,100
puku_rng,cell_area_um2,743262
puku_rng,core_area_um2,9.03695e+06
puku_rng,die_area_um2,9.12372e+06
puku_rng,excepted_endpoints,1668
puku_rng,exceptions,29
puku_rng,hold_slack_ns,0.079727
puku_rng,max_delays_ns,6
puku_rng,multicycles,3
puku_rng,period_ns,8
puku_rng,power_mw,71.6075
puku_rng,setup_slack_ns,0.465861
puku_rng,synth_cells,21982
puku_rng,timed_endpoints,31455
puku_rng,wire_length_um,4.69866e+06
