name,figure,value
sector_cache,bench_core_reset_ready_cycles,259
sector_cache,bench_cycles,9155
sector_cache,bench_format_cycles_per_sector,512
sector_cache,bench_hit_cycles_per_sector,512
sector_cache,bench_ingress_cycles_per_sector,512
sector_cache,bench_lookup_first_word_cycles,7
sector_cache,bench_workload_end_ns,76611
sector_cache,bench_workload_start_ns,2786
sector_cache,cell_area_um2,652903
sector_cache,core_area_um2,3.3305e+06
sector_cache,die_area_um2,3.41102e+06
sector_cache,die_aspect_ratio,1.39284
sector_cache,excepted_endpoints,176
sector_cache,exceptions,16
sector_cache,hold_slack_ns,0.109429
sector_cache,max_delays_ns,8
sector_cache,period_ns,8.47
sector_cache,power_mw,55.1418
sector_cache,setup_slack_ns,0.318221
sector_cache,synth_cells,28075
sector_cache,timed_endpoints,39711
sector_cache,wire_length_um,3.27001e+06
sector_cache_compact,bench_core_reset_ready_cycles,259
sector_cache_compact,bench_cycles,9155
sector_cache_compact,bench_format_cycles_per_sector,512
sector_cache_compact,bench_hit_cycles_per_sector,512
sector_cache_compact,bench_ingress_cycles_per_sector,512
sector_cache_compact,bench_lookup_first_word_cycles,7
sector_cache_compact,bench_workload_end_ns,76611
sector_cache_compact,bench_workload_start_ns,2786
sector_cache_compact,cell_area_um2,655940
sector_cache_compact,core_area_um2,2.72425e+06
sector_cache_compact,die_area_um2,2.79712e+06
sector_cache_compact,die_aspect_ratio,1.39208
sector_cache_compact,excepted_endpoints,182
sector_cache_compact,exceptions,16
sector_cache_compact,hold_slack_ns,0.099374
sector_cache_compact,max_delays_ns,8
sector_cache_compact,period_ns,8.47
sector_cache_compact,power_mw,55.8942
sector_cache_compact,setup_slack_ns,0.455803
sector_cache_compact,synth_cells,28054
sector_cache_compact,timed_endpoints,39652
sector_cache_compact,wire_length_um,3.37765e+06
sector_cache_fast,bench_core_reset_ready_cycles,259
sector_cache_fast,bench_cycles,9163
sector_cache_fast,bench_format_cycles_per_sector,512
sector_cache_fast,bench_hit_cycles_per_sector,512
sector_cache_fast,bench_ingress_cycles_per_sector,512
sector_cache_fast,bench_lookup_first_word_cycles,7
sector_cache_fast,bench_workload_end_ns,67897
sector_cache_fast,bench_workload_start_ns,2527
sector_cache_fast,cell_area_um2,665252
sector_cache_fast,core_area_um2,2.72425e+06
sector_cache_fast,die_area_um2,2.79712e+06
sector_cache_fast,die_aspect_ratio,1.39208
sector_cache_fast,excepted_endpoints,182
sector_cache_fast,exceptions,16
sector_cache_fast,hold_slack_ns,0.087545
sector_cache_fast,max_delays_ns,15
sector_cache_fast,period_ns,7.5
sector_cache_fast,power_mw,65.9035
sector_cache_fast,setup_slack_ns,0.052394
sector_cache_fast,synth_cells,28939
sector_cache_fast,timed_endpoints,39936
sector_cache_fast,wire_length_um,3.34425e+06
sector_cache_hit_disable,bench_core_reset_ready_cycles,259
sector_cache_hit_disable,bench_cycles,9155
sector_cache_hit_disable,bench_format_cycles_per_sector,512
sector_cache_hit_disable,bench_hit_cycles_per_sector,512
sector_cache_hit_disable,bench_ingress_cycles_per_sector,512
sector_cache_hit_disable,bench_lookup_first_word_cycles,7
sector_cache_hit_disable,bench_workload_end_ns,76611
sector_cache_hit_disable,bench_workload_start_ns,2786
sector_cache_hit_disable,cell_area_um2,652903
sector_cache_hit_disable,core_area_um2,3.3305e+06
sector_cache_hit_disable,die_area_um2,3.41102e+06
sector_cache_hit_disable,die_aspect_ratio,1.39284
sector_cache_hit_disable,excepted_endpoints,176
sector_cache_hit_disable,exceptions,16
sector_cache_hit_disable,hold_slack_ns,0.109677
sector_cache_hit_disable,max_delays_ns,8
sector_cache_hit_disable,period_ns,8.47
sector_cache_hit_disable,power_mw,55.1557
sector_cache_hit_disable,setup_slack_ns,0.318197
sector_cache_hit_disable,synth_cells,28559
sector_cache_hit_disable,timed_endpoints,39715
sector_cache_hit_disable,wire_length_um,3.27768e+06
sector_cache_lowpower,bench_core_reset_ready_cycles,259
sector_cache_lowpower,bench_cycles,9155
sector_cache_lowpower,bench_format_cycles_per_sector,512
sector_cache_lowpower,bench_hit_cycles_per_sector,512
sector_cache_lowpower,bench_ingress_cycles_per_sector,512
sector_cache_lowpower,bench_lookup_first_word_cycles,7
sector_cache_lowpower,bench_workload_end_ns,76611
sector_cache_lowpower,bench_workload_start_ns,2786
sector_cache_lowpower,cell_area_um2,646179
sector_cache_lowpower,core_area_um2,3.3305e+06
sector_cache_lowpower,die_area_um2,3.41102e+06
sector_cache_lowpower,die_aspect_ratio,1.39284
sector_cache_lowpower,excepted_endpoints,182
sector_cache_lowpower,exceptions,16
sector_cache_lowpower,hold_slack_ns,0.09988
sector_cache_lowpower,max_delays_ns,8
sector_cache_lowpower,period_ns,8.47
sector_cache_lowpower,power_mw,48.5498
sector_cache_lowpower,setup_slack_ns,0.125003
sector_cache_lowpower,synth_cells,28334
sector_cache_lowpower,timed_endpoints,39679
sector_cache_lowpower,wire_length_um,3.47822e+06
sector_cache_reference,bench_core_reset_ready_cycles,259
sector_cache_reference,bench_cycles,9155
sector_cache_reference,bench_format_cycles_per_sector,512
sector_cache_reference,bench_hit_cycles_per_sector,512
sector_cache_reference,bench_ingress_cycles_per_sector,512
sector_cache_reference,bench_lookup_first_word_cycles,7
sector_cache_reference,bench_workload_end_ns,76611
sector_cache_reference,bench_workload_start_ns,2786
sector_cache_reference,cell_area_um2,652903
sector_cache_reference,core_area_um2,3.3305e+06
sector_cache_reference,die_area_um2,3.41102e+06
sector_cache_reference,die_aspect_ratio,1.39284
sector_cache_reference,excepted_endpoints,176
sector_cache_reference,exceptions,16
sector_cache_reference,hold_slack_ns,0.109677
sector_cache_reference,max_delays_ns,8
sector_cache_reference,period_ns,8.47
sector_cache_reference,power_mw,55.1557
sector_cache_reference,setup_slack_ns,0.318197
sector_cache_reference,synth_cells,28559
sector_cache_reference,timed_endpoints,39715
sector_cache_reference,wire_length_um,3.27768e+06
sector_cache_respin,bench_core_reset_ready_cycles,259
sector_cache_respin,bench_cycles,9155
sector_cache_respin,bench_format_cycles_per_sector,512
sector_cache_respin,bench_hit_cycles_per_sector,512
sector_cache_respin,bench_ingress_cycles_per_sector,512
sector_cache_respin,bench_lookup_first_word_cycles,7
sector_cache_respin,bench_workload_end_ns,76611
sector_cache_respin,bench_workload_start_ns,2786
sector_cache_respin,cell_area_um2,650633
sector_cache_respin,core_area_um2,3.3305e+06
sector_cache_respin,die_area_um2,3.41102e+06
sector_cache_respin,die_aspect_ratio,1.39284
sector_cache_respin,excepted_endpoints,176
sector_cache_respin,exceptions,16
sector_cache_respin,hold_slack_ns,0.095747
sector_cache_respin,max_delays_ns,8
sector_cache_respin,period_ns,8.47
sector_cache_respin,power_mw,55.0581
sector_cache_respin,setup_slack_ns,0.959692
sector_cache_respin,synth_cells,28559
sector_cache_respin,timed_endpoints,39718
sector_cache_respin,wire_length_um,3.33693e+06
