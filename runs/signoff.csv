name,figure,value
slb,bench_clear_cycles,257
slb,bench_cycles,26370
slb,bench_established_per_kcycle,1000
slb,bench_flush_gap_cycles,265
slb,bench_latency_cycles,8
slb,bench_linerate_per_kcycle,1000
slb,bench_new10_latency_cycles,8
slb,bench_new10_per_kcycle,1000
slb,bench_pending_full_ring_only,6
slb,bench_race_errors_counted,2
slb,bench_refreshes_dropped,11021
slb,bench_slipped_behind_flush,0
slb,bench_sweep_bank1_ticks,162
slb,bench_sweep_bank2_ticks,162
slb,bench_sweep_bank3_ticks,162
slb,bench_time_base_reset_ticks,0
slb,bench_walk_cycles_config,4250
slb,bench_walk_cycles_full_load,4225
slb,bench_walk_cycles_line_rate,6930
slb,cell_area_um2,8534.69
slb,core_area_um2,19426.7
slb,die_area_um2,41282.9
slb,excepted_endpoints,3332
slb,exceptions,8
slb,hold_slack_ns,0.008129
slb,max_delays_ns,11
slb,period_ns,1
slb,power_mw,108.525
slb,setup_slack_ns,0.091757
slb,synth_cells,55659
slb,timed_endpoints,45562
slb,wire_length_um,622649
