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
gully_stag,cell_area_um2,7848.03
gully_stag,core_area_um2,23221.9
gully_stag,die_area_um2,24583
gully_stag,excepted_endpoints,2150
gully_stag,exceptions,20
gully_stag,hold_slack_ns,0.010282
gully_stag,max_delays_ns,6
gully_stag,period_ns,1
gully_stag,power_mw,54.1514
gully_stag,setup_slack_ns,0.086601
gully_stag,synth_cells,40835
gully_stag,timed_endpoints,38728
gully_stag,wire_length_um,461122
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
gully_stag_8533,cell_area_um2,7893.39
gully_stag_8533,core_area_um2,23221.9
gully_stag_8533,die_area_um2,24583
gully_stag_8533,excepted_endpoints,2226
gully_stag_8533,exceptions,20
gully_stag_8533,hold_slack_ns,0.010581
gully_stag_8533,max_delays_ns,6.9375
gully_stag_8533,period_ns,0.9375
gully_stag_8533,power_mw,57.802
gully_stag_8533,setup_slack_ns,0.062692
gully_stag_8533,synth_cells,41462
gully_stag_8533,timed_endpoints,38854
gully_stag_8533,wire_length_um,444023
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
gully_stag_compact,cell_area_um2,7873.46
gully_stag_compact,core_area_um2,19737.6
gully_stag_compact,die_area_um2,21000
gully_stag_compact,excepted_endpoints,2226
gully_stag_compact,exceptions,20
gully_stag_compact,hold_slack_ns,0.00967
gully_stag_compact,max_delays_ns,6
gully_stag_compact,period_ns,1
gully_stag_compact,power_mw,54.2066
gully_stag_compact,setup_slack_ns,0.06032
gully_stag_compact,synth_cells,40821
gully_stag_compact,timed_endpoints,38854
gully_stag_compact,wire_length_um,461753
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
gully_stag_compact_eco1,cell_area_um2,7873.46
gully_stag_compact_eco1,core_area_um2,19737.6
gully_stag_compact_eco1,die_area_um2,21000
gully_stag_compact_eco1,excepted_endpoints,2226
gully_stag_compact_eco1,exceptions,20
gully_stag_compact_eco1,hold_slack_ns,0.009658
gully_stag_compact_eco1,max_delays_ns,6
gully_stag_compact_eco1,period_ns,1
gully_stag_compact_eco1,power_mw,54.2065
gully_stag_compact_eco1,setup_slack_ns,0.06032
gully_stag_compact_eco1,synth_cells,41187
gully_stag_compact_eco1,timed_endpoints,38854
gully_stag_compact_eco1,wire_length_um,461763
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
gully_stag_eco1,cell_area_um2,7869.42
gully_stag_eco1,core_area_um2,23221.9
gully_stag_eco1,die_area_um2,24583
gully_stag_eco1,excepted_endpoints,2226
gully_stag_eco1,exceptions,20
gully_stag_eco1,hold_slack_ns,0.009287
gully_stag_eco1,max_delays_ns,6
gully_stag_eco1,period_ns,1
gully_stag_eco1,power_mw,54.216
gully_stag_eco1,setup_slack_ns,0.087398
gully_stag_eco1,synth_cells,40967
gully_stag_eco1,timed_endpoints,38854
gully_stag_eco1,wire_length_um,465981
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
gully_stag_lp,cell_area_um2,7374.16
gully_stag_lp,cell_power_mw,13.4365
gully_stag_lp,core_area_um2,23221.9
gully_stag_lp,die_area_um2,24583
gully_stag_lp,excepted_endpoints,2230
gully_stag_lp,exceptions,20
gully_stag_lp,hold_slack_ns,0.010964
gully_stag_lp,max_delays_ns,6
gully_stag_lp,period_ns,1
gully_stag_lp,power_mw,50.1935
gully_stag_lp,setup_slack_ns,0.048829
gully_stag_lp,synth_cells,40035
gully_stag_lp,timed_endpoints,37912
gully_stag_lp,wire_length_um,448322
