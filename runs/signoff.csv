name,figure,value
mfe_tile,bench_full_rate_random_worst_input_pct,100
mfe_tile,bench_full_rate_ring_trials_below_full_rate,0
mfe_tile,bench_full_rate_ring_worst_input_pct,100
mfe_tile,bench_full_rate_worst_input_pct,100
mfe_tile,bench_latency_cycles,11
mfe_tile,bench_table_updates_worst_input_pct,100
mfe_tile,bench_throughput_pct,100
mfe_tile,cell_area_um2,11585.5
mfe_tile,core_area_um2,30681
mfe_tile,die_area_um2,32234.6
mfe_tile,excepted_endpoints,282
mfe_tile,exceptions,20
mfe_tile,hold_slack_ns,0.006876
mfe_tile,max_delays_ns,0.909
mfe_tile,period_ns,0.909
mfe_tile,power_mw,86.8116
mfe_tile,setup_slack_ns,0.041469
mfe_tile,synth_cells,69017
mfe_tile,timed_endpoints,56707
mfe_tile,wire_length_um,700841
mfe_tile_eco1,bench_latency_cycles,11
mfe_tile_eco1,bench_throughput_pct,100
mfe_tile_eco1,cell_area_um2,10489.2
mfe_tile_eco1,core_area_um2,30681
mfe_tile_eco1,die_area_um2,32234.6
mfe_tile_eco1,excepted_endpoints,282
mfe_tile_eco1,exceptions,20
mfe_tile_eco1,hold_slack_ns,0.003705
mfe_tile_eco1,max_delays_ns,0.909
mfe_tile_eco1,period_ns,0.909
mfe_tile_eco1,power_mw,85.9276
mfe_tile_eco1,setup_slack_ns,0.095319
mfe_tile_eco1,synth_cells,60402
mfe_tile_eco1,timed_endpoints,56023
mfe_tile_eco1,wire_length_um,598835
