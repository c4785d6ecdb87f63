name,figure,value
gully_stag,bench_cycles,8296
gully_stag,bench_full_load_end_ns,5528
gully_stag,bench_full_load_evictions_per_cycle,0.298
gully_stag,bench_full_load_fills_per_cycle,0.983
gully_stag,bench_full_load_recall_end_ns,7928
gully_stag,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag,bench_full_load_recall_fills_per_cycle,0.486
gully_stag,bench_full_load_recall_lines_per_cycle,0.247
gully_stag,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag,bench_full_load_recall_snoops_per_cycle,0
gully_stag,bench_full_load_recall_start_ns,6728
gully_stag,bench_full_load_recall_victims_per_cycle,0.5
gully_stag,bench_full_load_snoops_per_cycle,0.25
gully_stag,bench_full_load_start_ns,1528
gully_stag,bench_full_load_victims_per_cycle,0.25
gully_stag,bench_idle_end_ns,3356
gully_stag,bench_idle_evictions_per_cycle,0
gully_stag,bench_idle_fills_per_cycle,0
gully_stag,bench_idle_recall_lines_per_cycle,0
gully_stag,bench_idle_snoops_per_cycle,0
gully_stag,bench_idle_start_ns,956
gully_stag,bench_idle_victims_per_cycle,0
gully_stag,bench_recall_interval_cycles,2
gully_stag,bench_snoop_interval_cycles,1
gully_stag,bench_snoop_latency_cycles,3
gully_stag,bench_snoop_only_end_ns,3356
gully_stag,bench_snoop_only_evictions_per_cycle,0
gully_stag,bench_snoop_only_fills_per_cycle,0
gully_stag,bench_snoop_only_recall_lines_per_cycle,0
gully_stag,bench_snoop_only_snoops_per_cycle,0.25
gully_stag,bench_snoop_only_start_ns,956
gully_stag,bench_snoop_only_victims_per_cycle,0
gully_stag,cell_area_um2,7826.47
gully_stag,core_area_um2,23221.9
gully_stag,die_area_um2,24583
gully_stag,excepted_endpoints,2136
gully_stag,exceptions,20
gully_stag,hold_slack_ns,0.009201
gully_stag,max_delays_ns,6
gully_stag,period_ns,1
gully_stag,power_mw,54.2608
gully_stag,setup_slack_ns,0.04012
gully_stag,synth_cells,40795
gully_stag,timed_endpoints,38732
gully_stag,wire_length_um,469486
gully_stag_8533,bench_cycles,8347
gully_stag_8533,bench_full_load_end_ns,5184.4
gully_stag_8533,bench_full_load_evictions_per_cycle,0.298
gully_stag_8533,bench_full_load_fills_per_cycle,0.983
gully_stag_8533,bench_full_load_recall_end_ns,7434.4
gully_stag_8533,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag_8533,bench_full_load_recall_fills_per_cycle,0.486
gully_stag_8533,bench_full_load_recall_lines_per_cycle,0.247
gully_stag_8533,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag_8533,bench_full_load_recall_snoops_per_cycle,0
gully_stag_8533,bench_full_load_recall_start_ns,6309.4
gully_stag_8533,bench_full_load_recall_victims_per_cycle,0.5
gully_stag_8533,bench_full_load_snoops_per_cycle,0.25
gully_stag_8533,bench_full_load_start_ns,1434.4
gully_stag_8533,bench_full_load_victims_per_cycle,0.25
gully_stag_8533,bench_idle_end_ns,3148.1
gully_stag_8533,bench_idle_evictions_per_cycle,0
gully_stag_8533,bench_idle_fills_per_cycle,0
gully_stag_8533,bench_idle_recall_lines_per_cycle,0
gully_stag_8533,bench_idle_snoops_per_cycle,0
gully_stag_8533,bench_idle_start_ns,898.1
gully_stag_8533,bench_idle_victims_per_cycle,0
gully_stag_8533,bench_recall_interval_cycles,2
gully_stag_8533,bench_snoop_interval_cycles,1
gully_stag_8533,bench_snoop_latency_cycles,3
gully_stag_8533,bench_snoop_only_end_ns,3148.1
gully_stag_8533,bench_snoop_only_evictions_per_cycle,0
gully_stag_8533,bench_snoop_only_fills_per_cycle,0
gully_stag_8533,bench_snoop_only_recall_lines_per_cycle,0
gully_stag_8533,bench_snoop_only_snoops_per_cycle,0.25
gully_stag_8533,bench_snoop_only_start_ns,898.1
gully_stag_8533,bench_snoop_only_victims_per_cycle,0
gully_stag_8533,cell_area_um2,7886.57
gully_stag_8533,core_area_um2,23221.9
gully_stag_8533,die_area_um2,24583
gully_stag_8533,excepted_endpoints,2212
gully_stag_8533,exceptions,20
gully_stag_8533,hold_slack_ns,0.010838
gully_stag_8533,max_delays_ns,6.9375
gully_stag_8533,period_ns,0.9375
gully_stag_8533,power_mw,57.7632
gully_stag_8533,setup_slack_ns,0.047197
gully_stag_8533,synth_cells,41269
gully_stag_8533,timed_endpoints,38858
gully_stag_8533,wire_length_um,471580
gully_stag_compact,bench_cycles,8341
gully_stag_compact,bench_full_load_end_ns,5528
gully_stag_compact,bench_full_load_evictions_per_cycle,0.298
gully_stag_compact,bench_full_load_fills_per_cycle,0.983
gully_stag_compact,bench_full_load_recall_end_ns,7928
gully_stag_compact,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag_compact,bench_full_load_recall_fills_per_cycle,0.486
gully_stag_compact,bench_full_load_recall_lines_per_cycle,0.247
gully_stag_compact,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag_compact,bench_full_load_recall_snoops_per_cycle,0
gully_stag_compact,bench_full_load_recall_start_ns,6728
gully_stag_compact,bench_full_load_recall_victims_per_cycle,0.5
gully_stag_compact,bench_full_load_snoops_per_cycle,0.25
gully_stag_compact,bench_full_load_start_ns,1528
gully_stag_compact,bench_full_load_victims_per_cycle,0.25
gully_stag_compact,bench_idle_end_ns,3356
gully_stag_compact,bench_idle_evictions_per_cycle,0
gully_stag_compact,bench_idle_fills_per_cycle,0
gully_stag_compact,bench_idle_recall_lines_per_cycle,0
gully_stag_compact,bench_idle_snoops_per_cycle,0
gully_stag_compact,bench_idle_start_ns,956
gully_stag_compact,bench_idle_victims_per_cycle,0
gully_stag_compact,bench_recall_interval_cycles,2
gully_stag_compact,bench_snoop_interval_cycles,1
gully_stag_compact,bench_snoop_latency_cycles,3
gully_stag_compact,bench_snoop_only_end_ns,3356
gully_stag_compact,bench_snoop_only_evictions_per_cycle,0
gully_stag_compact,bench_snoop_only_fills_per_cycle,0
gully_stag_compact,bench_snoop_only_recall_lines_per_cycle,0
gully_stag_compact,bench_snoop_only_snoops_per_cycle,0.25
gully_stag_compact,bench_snoop_only_start_ns,956
gully_stag_compact,bench_snoop_only_victims_per_cycle,0
gully_stag_compact,cell_area_um2,7826.03
gully_stag_compact,core_area_um2,19737.6
gully_stag_compact,die_area_um2,21000
gully_stag_compact,excepted_endpoints,2212
gully_stag_compact,exceptions,20
gully_stag_compact,hold_slack_ns,0.009261
gully_stag_compact,max_delays_ns,6
gully_stag_compact,period_ns,1
gully_stag_compact,power_mw,54.246
gully_stag_compact,setup_slack_ns,0.067597
gully_stag_compact,synth_cells,40897
gully_stag_compact,timed_endpoints,38858
gully_stag_compact,wire_length_um,454442
gully_stag_compact_eco1,bench_cycles,8341
gully_stag_compact_eco1,bench_full_load_end_ns,5528
gully_stag_compact_eco1,bench_full_load_evictions_per_cycle,0.298
gully_stag_compact_eco1,bench_full_load_fills_per_cycle,0.983
gully_stag_compact_eco1,bench_full_load_recall_end_ns,7928
gully_stag_compact_eco1,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag_compact_eco1,bench_full_load_recall_fills_per_cycle,0.486
gully_stag_compact_eco1,bench_full_load_recall_lines_per_cycle,0.247
gully_stag_compact_eco1,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag_compact_eco1,bench_full_load_recall_snoops_per_cycle,0
gully_stag_compact_eco1,bench_full_load_recall_start_ns,6728
gully_stag_compact_eco1,bench_full_load_recall_victims_per_cycle,0.5
gully_stag_compact_eco1,bench_full_load_snoops_per_cycle,0.25
gully_stag_compact_eco1,bench_full_load_start_ns,1528
gully_stag_compact_eco1,bench_full_load_victims_per_cycle,0.25
gully_stag_compact_eco1,bench_idle_end_ns,3356
gully_stag_compact_eco1,bench_idle_evictions_per_cycle,0
gully_stag_compact_eco1,bench_idle_fills_per_cycle,0
gully_stag_compact_eco1,bench_idle_recall_lines_per_cycle,0
gully_stag_compact_eco1,bench_idle_snoops_per_cycle,0
gully_stag_compact_eco1,bench_idle_start_ns,956
gully_stag_compact_eco1,bench_idle_victims_per_cycle,0
gully_stag_compact_eco1,bench_recall_interval_cycles,2
gully_stag_compact_eco1,bench_snoop_interval_cycles,1
gully_stag_compact_eco1,bench_snoop_latency_cycles,3
gully_stag_compact_eco1,bench_snoop_only_end_ns,3356
gully_stag_compact_eco1,bench_snoop_only_evictions_per_cycle,0
gully_stag_compact_eco1,bench_snoop_only_fills_per_cycle,0
gully_stag_compact_eco1,bench_snoop_only_recall_lines_per_cycle,0
gully_stag_compact_eco1,bench_snoop_only_snoops_per_cycle,0.25
gully_stag_compact_eco1,bench_snoop_only_start_ns,956
gully_stag_compact_eco1,bench_snoop_only_victims_per_cycle,0
gully_stag_compact_eco1,cell_area_um2,7882.62
gully_stag_compact_eco1,core_area_um2,19737.6
gully_stag_compact_eco1,die_area_um2,21000
gully_stag_compact_eco1,excepted_endpoints,2212
gully_stag_compact_eco1,exceptions,20
gully_stag_compact_eco1,hold_slack_ns,0.007278
gully_stag_compact_eco1,max_delays_ns,6
gully_stag_compact_eco1,period_ns,1
gully_stag_compact_eco1,power_mw,54.2241
gully_stag_compact_eco1,setup_slack_ns,0.07403
gully_stag_compact_eco1,synth_cells,40883
gully_stag_compact_eco1,timed_endpoints,38858
gully_stag_compact_eco1,wire_length_um,456591
gully_stag_eco1,bench_cycles,8341
gully_stag_eco1,bench_full_load_end_ns,5528
gully_stag_eco1,bench_full_load_evictions_per_cycle,0.298
gully_stag_eco1,bench_full_load_fills_per_cycle,0.983
gully_stag_eco1,bench_full_load_recall_end_ns,7928
gully_stag_eco1,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag_eco1,bench_full_load_recall_fills_per_cycle,0.486
gully_stag_eco1,bench_full_load_recall_lines_per_cycle,0.247
gully_stag_eco1,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag_eco1,bench_full_load_recall_snoops_per_cycle,0
gully_stag_eco1,bench_full_load_recall_start_ns,6728
gully_stag_eco1,bench_full_load_recall_victims_per_cycle,0.5
gully_stag_eco1,bench_full_load_snoops_per_cycle,0.25
gully_stag_eco1,bench_full_load_start_ns,1528
gully_stag_eco1,bench_full_load_victims_per_cycle,0.25
gully_stag_eco1,bench_idle_end_ns,3356
gully_stag_eco1,bench_idle_evictions_per_cycle,0
gully_stag_eco1,bench_idle_fills_per_cycle,0
gully_stag_eco1,bench_idle_recall_lines_per_cycle,0
gully_stag_eco1,bench_idle_snoops_per_cycle,0
gully_stag_eco1,bench_idle_start_ns,956
gully_stag_eco1,bench_idle_victims_per_cycle,0
gully_stag_eco1,bench_recall_interval_cycles,2
gully_stag_eco1,bench_snoop_interval_cycles,1
gully_stag_eco1,bench_snoop_latency_cycles,3
gully_stag_eco1,bench_snoop_only_end_ns,3356
gully_stag_eco1,bench_snoop_only_evictions_per_cycle,0
gully_stag_eco1,bench_snoop_only_fills_per_cycle,0
gully_stag_eco1,bench_snoop_only_recall_lines_per_cycle,0
gully_stag_eco1,bench_snoop_only_snoops_per_cycle,0.25
gully_stag_eco1,bench_snoop_only_start_ns,956
gully_stag_eco1,bench_snoop_only_victims_per_cycle,0
gully_stag_eco1,cell_area_um2,7850.86
gully_stag_eco1,core_area_um2,23221.9
gully_stag_eco1,die_area_um2,24583
gully_stag_eco1,excepted_endpoints,2212
gully_stag_eco1,exceptions,20
gully_stag_eco1,hold_slack_ns,0.009113
gully_stag_eco1,max_delays_ns,6
gully_stag_eco1,period_ns,1
gully_stag_eco1,power_mw,54.329
gully_stag_eco1,setup_slack_ns,0.040099
gully_stag_eco1,synth_cells,40897
gully_stag_eco1,timed_endpoints,38858
gully_stag_eco1,wire_length_um,473880
gully_stag_lp,bench_cycles,8341
gully_stag_lp,bench_full_load_end_ns,5528
gully_stag_lp,bench_full_load_evictions_per_cycle,0.298
gully_stag_lp,bench_full_load_fills_per_cycle,0.983
gully_stag_lp,bench_full_load_recall_end_ns,7928
gully_stag_lp,bench_full_load_recall_evictions_per_cycle,0.187
gully_stag_lp,bench_full_load_recall_fills_per_cycle,0.486
gully_stag_lp,bench_full_load_recall_lines_per_cycle,0.247
gully_stag_lp,bench_full_load_recall_recall_lines_per_cycle,0.5
gully_stag_lp,bench_full_load_recall_snoops_per_cycle,0
gully_stag_lp,bench_full_load_recall_start_ns,6728
gully_stag_lp,bench_full_load_recall_victims_per_cycle,0.5
gully_stag_lp,bench_full_load_snoops_per_cycle,0.25
gully_stag_lp,bench_full_load_start_ns,1528
gully_stag_lp,bench_full_load_victims_per_cycle,0.25
gully_stag_lp,bench_idle_end_ns,3356
gully_stag_lp,bench_idle_evictions_per_cycle,0
gully_stag_lp,bench_idle_fills_per_cycle,0
gully_stag_lp,bench_idle_recall_lines_per_cycle,0
gully_stag_lp,bench_idle_snoops_per_cycle,0
gully_stag_lp,bench_idle_start_ns,956
gully_stag_lp,bench_idle_victims_per_cycle,0
gully_stag_lp,bench_recall_interval_cycles,2
gully_stag_lp,bench_snoop_interval_cycles,1
gully_stag_lp,bench_snoop_latency_cycles,3
gully_stag_lp,bench_snoop_only_end_ns,3356
gully_stag_lp,bench_snoop_only_evictions_per_cycle,0
gully_stag_lp,bench_snoop_only_fills_per_cycle,0
gully_stag_lp,bench_snoop_only_recall_lines_per_cycle,0
gully_stag_lp,bench_snoop_only_snoops_per_cycle,0.25
gully_stag_lp,bench_snoop_only_start_ns,956
gully_stag_lp,bench_snoop_only_victims_per_cycle,0
gully_stag_lp,cell_area_um2,7282.11
gully_stag_lp,cell_power_mw,13.0173
gully_stag_lp,core_area_um2,23221.9
gully_stag_lp,die_area_um2,24583
gully_stag_lp,excepted_endpoints,2214
gully_stag_lp,exceptions,20
gully_stag_lp,hold_slack_ns,0.009289
gully_stag_lp,max_delays_ns,6
gully_stag_lp,period_ns,1
gully_stag_lp,power_mw,49.7776
gully_stag_lp,setup_slack_ns,0.076701
gully_stag_lp,synth_cells,40082
gully_stag_lp,timed_endpoints,37916
gully_stag_lp,wire_length_um,458546
