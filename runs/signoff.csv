name,figure,value
ltr_slice,bench_capacity_hits,8192
ltr_slice,bench_capacity_hits_after_remove,6144
ltr_slice,bench_capacity_hits_after_replace,8192
ltr_slice,bench_cycles,4481
ltr_slice,bench_hot_engine_credit_checks,339
ltr_slice,bench_hot_engine_resume_cycles,1
ltr_slice,bench_hot_engine_tasks_per_kcycle,495
ltr_slice,bench_idle_latency_cycles,10
ltr_slice,bench_idle_latency_min_cycles,10
ltr_slice,bench_migration_port_stall_cycles,281
ltr_slice,bench_order_tasks_not_at_window,0
ltr_slice,bench_random_dropped_updates,16
ltr_slice,bench_random_tasks_per_kcycle,4434
ltr_slice,bench_register_access_core_cycles,70
ltr_slice,bench_register_accesses,152
ltr_slice,bench_register_retries,0
ltr_slice,bench_tasks_per_kcycle,7855
ltr_slice,bench_updates_per_kcycle,72
ltr_slice,bench_workload_end_ns,4945
ltr_slice,bench_workload_hit_percent,44
ltr_slice,bench_workload_start_ns,1609
ltr_slice,cell_area_um2,3574.96
ltr_slice,core_area_um2,4778.04
ltr_slice,die_area_um2,13104.6
ltr_slice,excepted_endpoints,0
ltr_slice,exceptions,1
ltr_slice,hold_slack_ns,0.005961
ltr_slice,period_ns,1.111
ltr_slice,power_mw,62.5786
ltr_slice,setup_slack_ns,0.03506
ltr_slice,synth_cells,16489
ltr_slice,timed_endpoints,21638
ltr_slice,wire_length_um,284606
ltr_top,bench_capacity_hits,8192
ltr_top,bench_capacity_hits_after_remove,6144
ltr_top,bench_capacity_hits_after_replace,8192
ltr_top,bench_cycles,4481
ltr_top,bench_hot_engine_credit_checks,339
ltr_top,bench_hot_engine_resume_cycles,1
ltr_top,bench_hot_engine_tasks_per_kcycle,495
ltr_top,bench_idle_latency_cycles,10
ltr_top,bench_idle_latency_min_cycles,10
ltr_top,bench_migration_port_stall_cycles,281
ltr_top,bench_order_tasks_not_at_window,0
ltr_top,bench_random_dropped_updates,16
ltr_top,bench_random_tasks_per_kcycle,4434
ltr_top,bench_register_access_core_cycles,70
ltr_top,bench_register_accesses,152
ltr_top,bench_register_retries,0
ltr_top,bench_tasks_per_kcycle,7855
ltr_top,bench_updates_per_kcycle,72
ltr_top,bench_workload_end_ns,4945
ltr_top,bench_workload_hit_percent,44
ltr_top,bench_workload_start_ns,1609
ltr_top,cell_area_um2,11498.6
ltr_top,core_area_um2,167089
ltr_top,die_area_um2,176924
ltr_top,excepted_endpoints,5989
ltr_top,exceptions,9
ltr_top,hold_slack_ns,0.0136
ltr_top,max_delays_ns,1.111
ltr_top,period_ns,1.111
ltr_top,power_mw,525.81
ltr_top,setup_slack_ns,0.04349
ltr_top,sustained_slots_per_kcycle,7999
ltr_top,synth_cells,44509
ltr_top,timed_endpoints,81416
ltr_top,wire_length_um,1.07324e+06
