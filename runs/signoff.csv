name,figure,value
puku_rng,bench_cycles,68526
puku_rng,bench_latency_edge_spread_cycles,0.9156
puku_rng,bench_latency_max_cycles,10.34
puku_rng,bench_latency_min_cycles,9.425
puku_rng,bench_latency_spread_cycles,0.915
puku_rng,bench_release_interval_cycles,4.168
puku_rng,bench_update_pct,100
puku_rng,cell_area_um2,2.36706e+06
puku_rng,core_area_um2,5.18175e+06
puku_rng,die_area_um2,5.24757e+06
puku_rng,excepted_endpoints,2666
puku_rng,exceptions,29
puku_rng,hold_slack_ns,0.041662
puku_rng,max_delays_ns,6
puku_rng,multicycles,3
puku_rng,period_ns,8
puku_rng,power_mw,38.4546
puku_rng,setup_slack_ns,0.209169
puku_rng,synth_cells,113082
puku_rng,timed_endpoints,96077
puku_rng,wire_length_um,7.16721e+06
puku_rng_eco1,bench_cycles,68526
puku_rng_eco1,bench_latency_edge_spread_cycles,0.9156
puku_rng_eco1,bench_latency_max_cycles,10.34
puku_rng_eco1,bench_latency_min_cycles,9.425
puku_rng_eco1,bench_latency_spread_cycles,0.915
puku_rng_eco1,bench_release_interval_cycles,4.168
puku_rng_eco1,bench_update_pct,100
puku_rng_eco1,cell_area_um2,2.36716e+06
puku_rng_eco1,core_area_um2,5.18175e+06
puku_rng_eco1,die_area_um2,5.24757e+06
puku_rng_eco1,excepted_endpoints,2666
puku_rng_eco1,exceptions,29
puku_rng_eco1,hold_slack_ns,0.041664
puku_rng_eco1,max_delays_ns,6
puku_rng_eco1,multicycles,3
puku_rng_eco1,period_ns,8
puku_rng_eco1,power_mw,38.4549
puku_rng_eco1,setup_slack_ns,0.208941
puku_rng_eco1,synth_cells,113569
puku_rng_eco1,timed_endpoints,96077
puku_rng_eco1,wire_length_um,7.16746e+06
