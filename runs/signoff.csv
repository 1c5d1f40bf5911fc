name,figure,value
rve_slice,bench_cycles,30161
rve_slice,bench_deep_queue_drops,19
rve_slice,bench_full_load_sweep_cycles,1091
rve_slice,bench_idle_end_ns,4957.06
rve_slice,bench_idle_start_ns,3136.39
rve_slice,bench_idle_sweep_cycles,528
rve_slice,bench_inserts_per_kcycle,935.6
rve_slice,bench_probe_latency_cycles,11
rve_slice,bench_probes_per_kcycle,1000
rve_slice,bench_quarter_end_ns,3041.27
rve_slice,bench_quarter_start_ns,1220.6
rve_slice,bench_r_ready_fall_cycles,0
rve_slice,bench_r_ready_falls,0
rve_slice,bench_sweep_cases_met,22
rve_slice,bench_workload_end_ns,8256.14
rve_slice,bench_workload_start_ns,7571.61
rve_slice,bench_workload_window_cycles,24003
rve_slice,cell_area_um2,4700.65
rve_slice,core_area_um2,19947
rve_slice,die_area_um2,20259.6
rve_slice,excepted_endpoints,0
rve_slice,exceptions,4
rve_slice,hold_slack_ns,0.008462
rve_slice,period_ns,0.889
rve_slice,power_mw,31.7859
rve_slice,setup_slack_ns,0.058621
rve_slice,synth_cells,24094
rve_slice,timed_endpoints,20970
rve_slice,wire_length_um,305486
rve_slice_1200,bench_cycles,30161
rve_slice_1200,bench_deep_queue_drops,19
rve_slice_1200,bench_full_load_sweep_cycles,1091
rve_slice_1200,bench_idle_end_ns,4644.81
rve_slice_1200,bench_idle_start_ns,2938.82
rve_slice_1200,bench_idle_sweep_cycles,528
rve_slice_1200,bench_inserts_per_kcycle,935.6
rve_slice_1200,bench_probe_latency_cycles,11
rve_slice_1200,bench_probes_per_kcycle,1000
rve_slice_1200,bench_quarter_end_ns,2849.69
rve_slice_1200,bench_quarter_start_ns,1143.71
rve_slice_1200,bench_r_ready_fall_cycles,0
rve_slice_1200,bench_r_ready_falls,0
rve_slice_1200,bench_sweep_cases_met,22
rve_slice_1200,bench_workload_end_ns,7736.07
rve_slice_1200,bench_workload_start_ns,7094.66
rve_slice_1200,bench_workload_window_cycles,24003
rve_slice_1200,cell_area_um2,4682.25
rve_slice_1200,core_area_um2,19947
rve_slice_1200,die_area_um2,20259.6
rve_slice_1200,excepted_endpoints,0
rve_slice_1200,exceptions,4
rve_slice_1200,hold_slack_ns,0.008626
rve_slice_1200,period_ns,0.833
rve_slice_1200,power_mw,34.1274
rve_slice_1200,setup_slack_ns,0.0562
rve_slice_1200,synth_cells,23954
rve_slice_1200,timed_endpoints,20970
rve_slice_1200,wire_length_um,314026
rve_top,bench_cycles,30161
rve_top,bench_deep_queue_drops,19
rve_top,bench_full_load_sweep_cycles,1091
rve_top,bench_idle_end_ns,4957.06
rve_top,bench_idle_start_ns,3136.39
rve_top,bench_idle_sweep_cycles,528
rve_top,bench_inserts_per_kcycle,935.6
rve_top,bench_probe_latency_cycles,11
rve_top,bench_probes_per_kcycle,1000
rve_top,bench_quarter_end_ns,3041.27
rve_top,bench_quarter_start_ns,1220.6
rve_top,bench_r_ready_fall_cycles,0
rve_top,bench_r_ready_falls,0
rve_top,bench_sweep_cases_met,22
rve_top,bench_workload_end_ns,8256.14
rve_top,bench_workload_start_ns,7571.61
rve_top,bench_workload_window_cycles,24003
rve_top,cell_area_um2,4533.34
rve_top,core_area_um2,106912
rve_top,die_area_um2,107648
rve_top,excepted_endpoints,0
rve_top,exceptions,4
rve_top,hold_slack_ns,0.01031
rve_top,period_ns,0.889
rve_top,power_mw,151.483
rve_top,setup_slack_ns,0.067821
rve_top,synth_cells,23002
rve_top,timed_endpoints,20406
rve_top,wire_length_um,202919
rve_top_1200,bench_cycles,30161
rve_top_1200,bench_deep_queue_drops,19
rve_top_1200,bench_full_load_sweep_cycles,1091
rve_top_1200,bench_idle_end_ns,4644.81
rve_top_1200,bench_idle_start_ns,2938.82
rve_top_1200,bench_idle_sweep_cycles,528
rve_top_1200,bench_inserts_per_kcycle,935.6
rve_top_1200,bench_probe_latency_cycles,11
rve_top_1200,bench_probes_per_kcycle,1000
rve_top_1200,bench_quarter_end_ns,2849.69
rve_top_1200,bench_quarter_start_ns,1143.71
rve_top_1200,bench_r_ready_fall_cycles,0
rve_top_1200,bench_r_ready_falls,0
rve_top_1200,bench_sweep_cases_met,22
rve_top_1200,bench_workload_end_ns,7736.07
rve_top_1200,bench_workload_start_ns,7094.66
rve_top_1200,bench_workload_window_cycles,24003
rve_top_1200,cell_area_um2,4521.86
rve_top_1200,core_area_um2,106912
rve_top_1200,die_area_um2,107648
rve_top_1200,excepted_endpoints,0
rve_top_1200,exceptions,4
rve_top_1200,hold_slack_ns,0.010051
rve_top_1200,period_ns,0.833
rve_top_1200,power_mw,162.208
rve_top_1200,setup_slack_ns,0.035291
rve_top_1200,synth_cells,22584
rve_top_1200,timed_endpoints,20406
rve_top_1200,wire_length_um,203149
