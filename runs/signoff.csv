name,figure,value
puku_channel,bench_cycles,27406
puku_channel,bench_latency_edge_spread_cycles,0.8209
puku_channel,bench_latency_max_cycles,10.2436
puku_channel,bench_latency_min_cycles,9.425
puku_channel,bench_latency_spread_cycles,0.8186
puku_channel,bench_release_interval_cycles,4.168
puku_channel,bench_update_pct,100
puku_channel,cell_area_um2,446742
puku_channel,core_area_um2,856899
puku_channel,die_area_um2,881390
puku_channel,excepted_endpoints,256
puku_channel,exceptions,5
puku_channel,hold_slack_ns,0.132217
puku_channel,multicycles,3
puku_channel,period_ns,8
puku_channel,power_mw,6.1807
puku_channel,setup_slack_ns,0.550398
puku_channel,synth_cells,23190
puku_channel,timed_endpoints,17691
puku_channel,wire_length_um,1.27777e+06
puku_rng,bench_cycles,27406
puku_rng,bench_latency_edge_spread_cycles,0.8209
puku_rng,bench_latency_max_cycles,10.2436
puku_rng,bench_latency_min_cycles,9.425
puku_rng,bench_latency_spread_cycles,0.8186
puku_rng,bench_release_interval_cycles,4.168
puku_rng,bench_update_pct,100
puku_rng,cell_area_um2,752504
puku_rng,core_area_um2,9.16806e+06
puku_rng,die_area_um2,9.2559e+06
puku_rng,excepted_endpoints,1668
puku_rng,exceptions,29
puku_rng,hold_slack_ns,0.10723
puku_rng,max_delays_ns,6
puku_rng,multicycles,3
puku_rng,period_ns,8
puku_rng,power_mw,67.6179
puku_rng,setup_slack_ns,0.581154
puku_rng,synth_cells,22462
puku_rng,timed_endpoints,31455
puku_rng,wire_length_um,4.4796e+06
