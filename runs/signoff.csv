name,figure,value
rve_slice,bench_cycles,5755
rve_slice,bench_deep_queue_drops,361
rve_slice,bench_full_load_sweep_cycles,1344
rve_slice,bench_idle_end_ns,4957.06
rve_slice,bench_idle_start_ns,3136.39
rve_slice,bench_idle_sweep_cycles,528
rve_slice,bench_inserts_per_kcycle,751.6
rve_slice,bench_probe_latency_cycles,11
rve_slice,bench_probes_per_kcycle,1000
rve_slice,bench_quarter_end_ns,3041.27
rve_slice,bench_quarter_start_ns,1220.6
rve_slice,bench_sweep_cases_met,22
rve_slice,bench_workload_end_ns,4605.02
rve_slice,bench_workload_start_ns,3920.49
rve_slice,cell_area_um2,4700.65
rve_slice,core_area_um2,19947
rve_slice,die_area_um2,20259.6
rve_slice,excepted_endpoints,0
rve_slice,exceptions,4
rve_slice,hold_slack_ns,0.008462
rve_slice,period_ns,0.889
rve_slice,power_mw,30.7555
rve_slice,setup_slack_ns,0.058621
rve_slice,synth_cells,24094
rve_slice,timed_endpoints,20970
rve_slice,wire_length_um,305486
rve_slice_1200,bench_cycles,5755
rve_slice_1200,bench_deep_queue_drops,361
rve_slice_1200,bench_full_load_sweep_cycles,1344
rve_slice_1200,bench_idle_end_ns,4644.81
rve_slice_1200,bench_idle_start_ns,2938.82
rve_slice_1200,bench_idle_sweep_cycles,528
rve_slice_1200,bench_inserts_per_kcycle,751.6
rve_slice_1200,bench_probe_latency_cycles,11
rve_slice_1200,bench_probes_per_kcycle,1000
rve_slice_1200,bench_quarter_end_ns,2849.69
rve_slice_1200,bench_quarter_start_ns,1143.71
rve_slice_1200,bench_sweep_cases_met,22
rve_slice_1200,bench_workload_end_ns,4314.94
rve_slice_1200,bench_workload_start_ns,3673.53
rve_slice_1200,cell_area_um2,4682.25
rve_slice_1200,core_area_um2,19947
rve_slice_1200,die_area_um2,20259.6
rve_slice_1200,excepted_endpoints,0
rve_slice_1200,exceptions,4
rve_slice_1200,hold_slack_ns,0.008626
rve_slice_1200,period_ns,0.833
rve_slice_1200,power_mw,33.0402
rve_slice_1200,setup_slack_ns,0.0562
rve_slice_1200,synth_cells,23954
rve_slice_1200,timed_endpoints,20970
rve_slice_1200,wire_length_um,314026
rve_top,bench_cycles,5755
rve_top,bench_deep_queue_drops,361
rve_top,bench_full_load_sweep_cycles,1344
rve_top,bench_idle_end_ns,4957.06
rve_top,bench_idle_start_ns,3136.39
rve_top,bench_idle_sweep_cycles,528
rve_top,bench_inserts_per_kcycle,751.6
rve_top,bench_probe_latency_cycles,11
rve_top,bench_probes_per_kcycle,1000
rve_top,bench_quarter_end_ns,3041.27
rve_top,bench_quarter_start_ns,1220.6
rve_top,bench_sweep_cases_met,22
rve_top,bench_workload_end_ns,4605.02
rve_top,bench_workload_start_ns,3920.49
rve_top,cell_area_um2,4525.89
rve_top,core_area_um2,106912
rve_top,die_area_um2,107648
rve_top,excepted_endpoints,0
rve_top,exceptions,4
rve_top,hold_slack_ns,0.010512
rve_top,period_ns,0.889
rve_top,power_mw,145.061
rve_top,setup_slack_ns,0.08139
rve_top,synth_cells,22392
rve_top,timed_endpoints,19848
rve_top,wire_length_um,201395
rve_top_1200,bench_cycles,5755
rve_top_1200,bench_deep_queue_drops,361
rve_top_1200,bench_full_load_sweep_cycles,1344
rve_top_1200,bench_idle_end_ns,4644.81
rve_top_1200,bench_idle_start_ns,2938.82
rve_top_1200,bench_idle_sweep_cycles,528
rve_top_1200,bench_inserts_per_kcycle,751.6
rve_top_1200,bench_probe_latency_cycles,11
rve_top_1200,bench_probes_per_kcycle,1000
rve_top_1200,bench_quarter_end_ns,2849.69
rve_top_1200,bench_quarter_start_ns,1143.71
rve_top_1200,bench_sweep_cases_met,22
rve_top_1200,bench_workload_end_ns,4314.94
rve_top_1200,bench_workload_start_ns,3673.53
rve_top_1200,cell_area_um2,4369.7
rve_top_1200,core_area_um2,106912
rve_top_1200,die_area_um2,107648
rve_top_1200,excepted_endpoints,0
rve_top_1200,exceptions,4
rve_top_1200,hold_slack_ns,0.010679
rve_top_1200,period_ns,0.833
rve_top_1200,power_mw,155.171
rve_top_1200,setup_slack_ns,0.06061
rve_top_1200,synth_cells,22303
rve_top_1200,timed_endpoints,19848
rve_top_1200,wire_length_um,199735
