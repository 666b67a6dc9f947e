name,figure,value
ocg,bench_records_per_kcycle,929
ocg,bench_tile_latency_cycles,12
ocg,cell_area_um2,7784.74
ocg,core_area_um2,24651.2
ocg,die_area_um2,26112.4
ocg,excepted_endpoints,4
ocg,exceptions,6
ocg,hold_slack_ns,0.002208
ocg,max_delays_ns,0.943
ocg,period_ns,0.943
ocg,power_mw,88.6013
ocg,setup_slack_ns,0.003635
ocg,synth_cells,48494
ocg,timed_endpoints,35709
ocg,wire_length_um,371885
ocg_compact,bench_records_per_kcycle,929
ocg_compact,bench_tile_latency_cycles,12
ocg_compact,cell_area_um2,7736.94
ocg_compact,core_area_um2,20844
ocg_compact,die_area_um2,22156
ocg_compact,excepted_endpoints,4
ocg_compact,exceptions,6
ocg_compact,hold_slack_ns,0.005048
ocg_compact,max_delays_ns,0.943
ocg_compact,period_ns,0.943
ocg_compact,power_mw,88.1299
ocg_compact,setup_slack_ns,0.002676
ocg_compact,synth_cells,48494
ocg_compact,timed_endpoints,35717
ocg_compact,wire_length_um,347355
ocg_fast,bench_records_per_kcycle,915
ocg_fast,bench_tile_latency_cycles,13
ocg_fast,cell_area_um2,7541.9
ocg_fast,core_area_um2,24651.2
ocg_fast,die_area_um2,26112.4
ocg_fast,excepted_endpoints,4
ocg_fast,exceptions,6
ocg_fast,hold_slack_ns,0.002408
ocg_fast,max_delays_ns,0.8
ocg_fast,period_ns,0.8
ocg_fast,power_mw,99.5248
ocg_fast,setup_slack_ns,0.00722
ocg_fast,synth_cells,46805
ocg_fast,timed_endpoints,34161
ocg_fast,wire_length_um,378799
ocg_lp,bench_records_per_kcycle,927
ocg_lp,bench_tile_latency_cycles,12
ocg_lp,cell_area_um2,7088.56
ocg_lp,core_area_um2,20844
ocg_lp,die_area_um2,22156
ocg_lp,excepted_endpoints,4
ocg_lp,exceptions,6
ocg_lp,hold_slack_ns,0.00051
ocg_lp,max_delays_ns,0.943
ocg_lp,period_ns,0.943
ocg_lp,power_mw,58.2004
ocg_lp,setup_slack_ns,0.01029
ocg_lp,synth_cells,43783
ocg_lp,timed_endpoints,31857
ocg_lp,wire_length_um,333066
ocg_ram32,bench_records_per_kcycle,929
ocg_ram32,bench_tile_latency_cycles,12
ocg_ram32,cell_area_um2,7738.2
ocg_ram32,core_area_um2,24651.2
ocg_ram32,die_area_um2,26112.4
ocg_ram32,excepted_endpoints,4
ocg_ram32,exceptions,6
ocg_ram32,hold_slack_ns,0.005063
ocg_ram32,max_delays_ns,0.943
ocg_ram32,period_ns,0.943
ocg_ram32,power_mw,151.702
ocg_ram32,setup_slack_ns,0.013095
ocg_ram32,synth_cells,48633
ocg_ram32,timed_endpoints,35901
ocg_ram32,wire_length_um,383178
ocg_revb,bench_records_per_kcycle,929
ocg_revb,bench_tile_latency_cycles,12
ocg_revb,cell_area_um2,7784.74
ocg_revb,core_area_um2,24651.2
ocg_revb,die_area_um2,26112.4
ocg_revb,excepted_endpoints,4
ocg_revb,exceptions,6
ocg_revb,hold_slack_ns,0.002218
ocg_revb,max_delays_ns,0.943
ocg_revb,period_ns,0.943
ocg_revb,power_mw,88.6038
ocg_revb,setup_slack_ns,0.003567
ocg_revb,synth_cells,48597
ocg_revb,timed_endpoints,35713
ocg_revb,wire_length_um,373169
ocg_revb_flag,bench_records_per_kcycle,929
ocg_revb_flag,bench_tile_latency_cycles,12
ocg_revb_flag,cell_area_um2,7784.74
ocg_revb_flag,core_area_um2,24651.2
ocg_revb_flag,die_area_um2,26112.4
ocg_revb_flag,excepted_endpoints,4
ocg_revb_flag,exceptions,6
ocg_revb_flag,hold_slack_ns,0.002215
ocg_revb_flag,max_delays_ns,0.943
ocg_revb_flag,period_ns,0.943
ocg_revb_flag,power_mw,88.6017
ocg_revb_flag,setup_slack_ns,0.003561
ocg_revb_flag,synth_cells,48634
ocg_revb_flag,timed_endpoints,35711
ocg_revb_flag,wire_length_um,372191
