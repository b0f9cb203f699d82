name,figure,value
slb,bench_clear_cycles,257
slb,bench_cycles,48040
slb,bench_drain_race_pairs,113
slb,bench_drain_walk_cycles,6760
slb,bench_drain_walk_per_kcycle,890
slb,bench_established_per_kcycle,1000
slb,bench_evict_all_cycles,1304
slb,bench_flush_gap_cycles,265
slb,bench_latency_cycles,8
slb,bench_linerate_per_kcycle,1000
slb,bench_new10_latency_cycles,8
slb,bench_new10_per_kcycle,1000
slb,bench_pending_full_ring_only,6
slb,bench_race_errors_counted,2
slb,bench_refreshes_dropped,31962
slb,bench_removal_race_pairs,113
slb,bench_seventh_learn_hit_after_cycles,20
slb,bench_slipped_behind_flush,0
slb,bench_sram_ring_reads_beyond_lookups,0
slb,bench_sram_sweep_reads_of_marked_set,1
slb,bench_sweep_bank1_ticks,80
slb,bench_sweep_bank2_ticks,80
slb,bench_sweep_bank3_ticks,80
slb,bench_time_base_reset_ticks,0
slb,bench_walk_cycles_config,4250
slb,bench_walk_cycles_full_load,4225
slb,bench_walk_cycles_line_rate,6935
slb,cell_area_um2,9527.8
slb,core_area_um2,19426.7
slb,die_area_um2,41282.9
slb,excepted_endpoints,4540
slb,exceptions,7
slb,hold_slack_ns,0.009248
slb,max_delays_ns,11
slb,period_ns,1
slb,power_mw,113.348
slb,setup_slack_ns,0.112978
slb,synth_cells,58391
slb,timed_endpoints,57537
slb,wire_length_um,671988
slb_1200,bench_clear_cycles,257
slb_1200,bench_cycles,49306
slb_1200,bench_drain_race_pairs,113
slb_1200,bench_drain_walk_cycles,6760
slb_1200,bench_drain_walk_per_kcycle,890
slb_1200,bench_established_per_kcycle,1000
slb_1200,bench_evict_all_cycles,1304
slb_1200,bench_flush_gap_cycles,265
slb_1200,bench_latency_cycles,8
slb_1200,bench_linerate_per_kcycle,1000
slb_1200,bench_new10_latency_cycles,8
slb_1200,bench_new10_per_kcycle,1000
slb_1200,bench_pending_full_ring_only,6
slb_1200,bench_race_errors_counted,2
slb_1200,bench_refreshes_dropped,38704
slb_1200,bench_removal_race_pairs,113
slb_1200,bench_seventh_learn_hit_after_cycles,20
slb_1200,bench_slipped_behind_flush,0
slb_1200,bench_sram_ring_reads_beyond_lookups,0
slb_1200,bench_sram_sweep_reads_of_marked_set,1
slb_1200,bench_sweep_bank1_ticks,67
slb_1200,bench_sweep_bank2_ticks,66
slb_1200,bench_sweep_bank3_ticks,67
slb_1200,bench_time_base_reset_ticks,0
slb_1200,bench_walk_cycles_config,4250
slb_1200,bench_walk_cycles_full_load,4225
slb_1200,bench_walk_cycles_line_rate,6935
slb_1200,cell_area_um2,9364.81
slb_1200,core_area_um2,19426.7
slb_1200,die_area_um2,41282.9
slb_1200,excepted_endpoints,4540
slb_1200,exceptions,7
slb_1200,hold_slack_ns,0.012239
slb_1200,max_delays_ns,11.833
slb_1200,period_ns,0.833
slb_1200,power_mw,135.311
slb_1200,setup_slack_ns,0.050677
slb_1200,synth_cells,57267
slb_1200,timed_endpoints,57567
slb_1200,wire_length_um,675053
slb_eco1,bench_clear_cycles,257
slb_eco1,bench_cycles,26370
slb_eco1,bench_drain_race_pairs,232
slb_eco1,bench_drain_walk_cycles,6510
slb_eco1,bench_drain_walk_per_kcycle,885
slb_eco1,bench_established_per_kcycle,1000
slb_eco1,bench_evict_all_cycles,1617
slb_eco1,bench_flush_gap_cycles,265
slb_eco1,bench_latency_cycles,8
slb_eco1,bench_linerate_per_kcycle,1000
slb_eco1,bench_new10_latency_cycles,8
slb_eco1,bench_new10_per_kcycle,1000
slb_eco1,bench_pending_full_ring_only,6
slb_eco1,bench_race_errors_counted,2
slb_eco1,bench_refreshes_dropped,11021
slb_eco1,bench_removal_race_pairs,232
slb_eco1,bench_seventh_learn_hit_after_cycles,20
slb_eco1,bench_slipped_behind_flush,0
slb_eco1,bench_sram_ring_reads_beyond_lookups,0
slb_eco1,bench_sram_sweep_reads_of_marked_set,1
slb_eco1,bench_sweep_bank1_ticks,162
slb_eco1,bench_sweep_bank2_ticks,162
slb_eco1,bench_sweep_bank3_ticks,162
slb_eco1,bench_time_base_reset_ticks,0
slb_eco1,bench_walk_cycles_config,4250
slb_eco1,bench_walk_cycles_full_load,4225
slb_eco1,bench_walk_cycles_line_rate,6930
slb_eco1,cell_area_um2,9047.56
slb_eco1,core_area_um2,19426.7
slb_eco1,die_area_um2,41282.9
slb_eco1,excepted_endpoints,3338
slb_eco1,exceptions,7
slb_eco1,hold_slack_ns,0.013039
slb_eco1,max_delays_ns,11
slb_eco1,period_ns,1
slb_eco1,power_mw,109.37
slb_eco1,setup_slack_ns,0.116828
slb_eco1,synth_cells,56093
slb_eco1,timed_endpoints,56119
slb_eco1,wire_length_um,667277
