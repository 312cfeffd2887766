name,figure,value
nosaxa_iba,bench_axi_latency_under_load_cycles,9
nosaxa_iba,bench_busy_shard_doorbell_wait_cycles,12
nosaxa_iba,bench_busy_shard_grants_per_kcycle,1000
nosaxa_iba,bench_busy_shard_intake_cycles,261
nosaxa_iba,bench_busy_shard_new_backlog_grants_per_kcycle,1000
nosaxa_iba,bench_busy_shard_window_grants,2768
nosaxa_iba,bench_committed_rate_doorbell_flood_pct,101
nosaxa_iba,bench_committed_rate_held_queue_pct,104
nosaxa_iba,bench_committed_rate_inprof_burst_pct,103
nosaxa_iba,bench_committed_rate_inprof_many_pct,99
nosaxa_iba,bench_committed_rate_pct,101
nosaxa_iba,bench_committed_rate_rare_pick_pct,104
nosaxa_iba,bench_doorbell_port_wait_under_load_cycles,22
nosaxa_iba,bench_drift_span_max,8191
nosaxa_iba,bench_grants_per_kcycle,1000
nosaxa_iba,bench_idle_latency_cycles,11
nosaxa_iba,bench_inprof_newcomer_wait_cycles,12
nosaxa_iba,bench_lone_vf_grants_per_kcycle,167
nosaxa_iba,bench_newly_keyed_doorbells_per_kcycle_granting,382
nosaxa_iba,bench_newly_keyed_doorbells_per_kcycle_held,864
nosaxa_iba,bench_newly_keyed_doorbells_per_kcycle_rekeying,391
nosaxa_iba,bench_one_shard_grants_per_kcycle,500
nosaxa_iba,bench_owed_scan_cycles,328
nosaxa_iba,cell_area_um2,17566.8
nosaxa_iba,core_area_um2,59663.7
nosaxa_iba,die_area_um2,61837.9
nosaxa_iba,excepted_endpoints,53
nosaxa_iba,exceptions,12
nosaxa_iba,hold_slack_ns,0.009648
nosaxa_iba,max_delays_ns,3.15315
nosaxa_iba,period_ns,0.9009
nosaxa_iba,power_mw,325.075
nosaxa_iba,setup_slack_ns,0.029654
nosaxa_iba,synth_cells,98965
nosaxa_iba,timed_endpoints,95986
nosaxa_iba,wire_length_um,877251
nosaxa_iba_eco,bench_axi_latency_under_load_cycles,7
nosaxa_iba_eco,bench_committed_rate_pct,101
nosaxa_iba_eco,bench_drift_span_max,8191
nosaxa_iba_eco,bench_grants_per_kcycle,1000
nosaxa_iba_eco,bench_idle_latency_cycles,11
nosaxa_iba_eco,bench_lone_vf_grants_per_kcycle,167
nosaxa_iba_eco,bench_newly_keyed_doorbells_per_kcycle_granting,288
nosaxa_iba_eco,bench_newly_keyed_doorbells_per_kcycle_held,518
nosaxa_iba_eco,bench_newly_keyed_doorbells_per_kcycle_rekeying,52
nosaxa_iba_eco,bench_one_shard_grants_per_kcycle,500
nosaxa_iba_eco,cell_area_um2,17875.3
nosaxa_iba_eco,core_area_um2,59663.7
nosaxa_iba_eco,die_area_um2,61837.9
nosaxa_iba_eco,excepted_endpoints,40
nosaxa_iba_eco,exceptions,10
nosaxa_iba_eco,hold_slack_ns,0.002446
nosaxa_iba_eco,max_delays_ns,2.7027
nosaxa_iba_eco,period_ns,0.9009
nosaxa_iba_eco,power_mw,324.93
nosaxa_iba_eco,setup_slack_ns,0.014626
nosaxa_iba_eco,synth_cells,97276
nosaxa_iba_eco,timed_endpoints,92483
nosaxa_iba_eco,wire_length_um,917264
