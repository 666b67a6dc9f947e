name,figure,value
ocg,bench_records_per_kcycle,930
ocg,bench_tile_latency_cycles,13
ocg,cell_area_um2,7895.38
ocg,core_area_um2,24651.2
ocg,die_area_um2,26112.4
ocg,excepted_endpoints,4
ocg,exceptions,6
ocg,hold_slack_ns,0.004367
ocg,max_delays_ns,0.943
ocg,period_ns,0.943
ocg,power_mw,89.2269
ocg,setup_slack_ns,0.002413
ocg,synth_cells,49411
ocg,timed_endpoints,36503
ocg,wire_length_um,368383
ocg_compact,bench_records_per_kcycle,930
ocg_compact,bench_tile_latency_cycles,13
ocg_compact,cell_area_um2,7859.52
ocg_compact,core_area_um2,20844
ocg_compact,die_area_um2,22156
ocg_compact,excepted_endpoints,4
ocg_compact,exceptions,6
ocg_compact,hold_slack_ns,0.004666
ocg_compact,max_delays_ns,0.943
ocg_compact,period_ns,0.943
ocg_compact,power_mw,89.0534
ocg_compact,setup_slack_ns,0.010235
ocg_compact,synth_cells,49411
ocg_compact,timed_endpoints,36497
ocg_compact,wire_length_um,345408
ocg_fast,bench_records_per_kcycle,915
ocg_fast,bench_tile_latency_cycles,14
ocg_fast,cell_area_um2,7653.04
ocg_fast,core_area_um2,24651.2
ocg_fast,die_area_um2,26112.4
ocg_fast,excepted_endpoints,4
ocg_fast,exceptions,6
ocg_fast,hold_slack_ns,0.004992
ocg_fast,max_delays_ns,0.8
ocg_fast,period_ns,0.8
ocg_fast,power_mw,100.341
ocg_fast,setup_slack_ns,0.001545
ocg_fast,synth_cells,47959
ocg_fast,timed_endpoints,34893
ocg_fast,wire_length_um,375217
ocg_lp,bench_records_per_kcycle,927
ocg_lp,bench_tile_latency_cycles,13
ocg_lp,cell_area_um2,6892.58
ocg_lp,core_area_um2,20844
ocg_lp,die_area_um2,22156
ocg_lp,excepted_endpoints,4
ocg_lp,exceptions,6
ocg_lp,hold_slack_ns,0.005047
ocg_lp,max_delays_ns,0.943
ocg_lp,period_ns,0.943
ocg_lp,power_mw,57.9488
ocg_lp,setup_slack_ns,0.00481
ocg_lp,synth_cells,42475
ocg_lp,timed_endpoints,31261
ocg_lp,wire_length_um,315116
ocg_ram32,bench_records_per_kcycle,930
ocg_ram32,bench_tile_latency_cycles,13
ocg_ram32,cell_area_um2,7830.44
ocg_ram32,core_area_um2,24651.2
ocg_ram32,die_area_um2,26112.4
ocg_ram32,excepted_endpoints,4
ocg_ram32,exceptions,6
ocg_ram32,hold_slack_ns,0.005112
ocg_ram32,max_delays_ns,0.943
ocg_ram32,period_ns,0.943
ocg_ram32,power_mw,152.388
ocg_ram32,setup_slack_ns,0.010857
ocg_ram32,synth_cells,49411
ocg_ram32,timed_endpoints,36673
ocg_ram32,wire_length_um,376099
ocg_revb,bench_records_per_kcycle,930
ocg_revb,bench_tile_latency_cycles,13
ocg_revb,cell_area_um2,7895.38
ocg_revb,core_area_um2,24651.2
ocg_revb,die_area_um2,26112.4
ocg_revb,excepted_endpoints,4
ocg_revb,exceptions,6
ocg_revb,hold_slack_ns,0.004445
ocg_revb,max_delays_ns,0.943
ocg_revb,period_ns,0.943
ocg_revb,power_mw,89.2303
ocg_revb,setup_slack_ns,0.001098
ocg_revb,synth_cells,50086
ocg_revb,timed_endpoints,36507
ocg_revb,wire_length_um,369669
ocg_revb_flag,bench_records_per_kcycle,930
ocg_revb_flag,bench_tile_latency_cycles,13
ocg_revb_flag,cell_area_um2,7895.38
ocg_revb_flag,core_area_um2,24651.2
ocg_revb_flag,die_area_um2,26112.4
ocg_revb_flag,excepted_endpoints,4
ocg_revb_flag,exceptions,6
ocg_revb_flag,hold_slack_ns,0.004451
ocg_revb_flag,max_delays_ns,0.943
ocg_revb_flag,period_ns,0.943
ocg_revb_flag,power_mw,89.2283
ocg_revb_flag,setup_slack_ns,0.002341
ocg_revb_flag,synth_cells,49208
ocg_revb_flag,timed_endpoints,36505
ocg_revb_flag,wire_length_um,368791
