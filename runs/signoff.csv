name,figure,value
gully_stag,bench_cycles,5846
gully_stag,bench_full_load_end_ns,5500
gully_stag,bench_full_load_evictions_per_cycle,0.378
gully_stag,bench_full_load_fills_per_cycle,0.97
gully_stag,bench_full_load_recall_lines_per_cycle,0.223
gully_stag,bench_full_load_snoops_per_cycle,0.25
gully_stag,bench_full_load_start_ns,1500
gully_stag,bench_full_load_victims_per_cycle,0.25
gully_stag,bench_idle_end_ns,3356
gully_stag,bench_idle_start_ns,956
gully_stag,bench_recall_interval_cycles,2
gully_stag,bench_snoop_interval_cycles,1
gully_stag,bench_snoop_latency_cycles,3
gully_stag,bench_snoop_only_end_ns,3356
gully_stag,bench_snoop_only_start_ns,956
gully_stag,cell_area_um2,7740.19
gully_stag,core_area_um2,23221.9
gully_stag,die_area_um2,24583
gully_stag,excepted_endpoints,2136
gully_stag,exceptions,20
gully_stag,hold_slack_ns,0.004485
gully_stag,max_delays_ns,6
gully_stag,period_ns,1
gully_stag,power_mw,45.65
gully_stag,setup_slack_ns,0.020729
gully_stag,synth_cells,40795
gully_stag,timed_endpoints,38732
gully_stag,wire_length_um,465255
