name,figure,value
hre,bench_idle_end_ns,3515.5
hre,bench_idle_start_ns,371.5
hre,bench_remap_gbps,63.75
hre,bench_remap_latency_max,4
hre,bench_remap_latency_min,4
hre,bench_swap_cycles,3852
hre,bench_swap_recopies,2.5
hre,bench_workload_end_ns,26967.5
hre,bench_workload_start_ns,2391.5
hre,cell_area_um2,8409.48
hre,core_area_um2,28086
hre,die_area_um2,28844.9
hre,die_aspect,1.5
hre,excepted_endpoints,0
hre,exceptions,4
hre,hold_slack_ns,0.00538
hre,period_ns,1
hre,power_mw,63.7958
hre,setup_slack_ns,0.050837
hre,synth_cells,49859
hre,timed_endpoints,42388
hre,wire_length_um,431036
hre_eco,bench_idle_end_ns,3515.5
hre_eco,bench_idle_start_ns,371.5
hre_eco,bench_remap_gbps,63.75
hre_eco,bench_remap_latency_max,4
hre_eco,bench_remap_latency_min,4
hre_eco,bench_swap_cycles,3852
hre_eco,bench_swap_recopies,2.5
hre_eco,bench_workload_end_ns,26967.5
hre_eco,bench_workload_start_ns,2391.5
hre_eco,cell_area_um2,8609.56
hre_eco,core_area_um2,28086
hre_eco,die_area_um2,28844.9
hre_eco,die_aspect,1.5
hre_eco,excepted_endpoints,0
hre_eco,exceptions,4
hre_eco,hold_slack_ns,0.005533
hre_eco,period_ns,1
hre_eco,power_mw,63.9028
hre_eco,setup_slack_ns,0.021401
hre_eco,synth_cells,51131
hre_eco,timed_endpoints,42740
hre_eco,wire_length_um,450789
hre_fast,bench_idle_end_ns,2931.9
hre_fast,bench_idle_start_ns,309.8
hre_fast,bench_remap_gbps,76.5
hre_fast,bench_remap_latency_max,4
hre_fast,bench_remap_latency_min,4
hre_fast,bench_swap_cycles,4018
hre_fast,bench_swap_recopies,2.67
hre_fast,bench_workload_end_ns,22490.9
hre_fast,bench_workload_start_ns,1994.5
hre_fast,cell_area_um2,8594.87
hre_fast,core_area_um2,28086
hre_fast,die_area_um2,28844.9
hre_fast,die_aspect,1.5
hre_fast,excepted_endpoints,0
hre_fast,exceptions,4
hre_fast,hold_slack_ns,0.008866
hre_fast,period_ns,0.833
hre_fast,power_mw,76.6569
hre_fast,setup_slack_ns,0.010254
hre_fast,synth_cells,50849
hre_fast,timed_endpoints,42268
hre_fast,wire_length_um,450332
hre_fast_b,bench_idle_end_ns,2931.9
hre_fast_b,bench_idle_start_ns,309.8
hre_fast_b,bench_remap_gbps,76.5
hre_fast_b,bench_remap_latency_max,4
hre_fast_b,bench_remap_latency_min,4
hre_fast_b,bench_swap_cycles,3852
hre_fast_b,bench_swap_recopies,2.5
hre_fast_b,bench_workload_end_ns,22490.9
hre_fast_b,bench_workload_start_ns,1994.5
hre_fast_b,cell_area_um2,8835.41
hre_fast_b,core_area_um2,28086
hre_fast_b,die_area_um2,28844.9
hre_fast_b,die_aspect,1.5
hre_fast_b,excepted_endpoints,0
hre_fast_b,exceptions,4
hre_fast_b,hold_slack_ns,0.010008
hre_fast_b,period_ns,0.833
hre_fast_b,power_mw,77.369
hre_fast_b,setup_slack_ns,0.011474
hre_fast_b,synth_cells,51942
hre_fast_b,timed_endpoints,43000
hre_fast_b,wire_length_um,445802
hre_metal,bench_idle_end_ns,2931.9
hre_metal,bench_idle_start_ns,309.8
hre_metal,bench_remap_gbps,76.5
hre_metal,bench_remap_latency_max,4
hre_metal,bench_remap_latency_min,4
hre_metal,bench_swap_cycles,4018
hre_metal,bench_swap_recopies,2.67
hre_metal,bench_workload_end_ns,22490.9
hre_metal,bench_workload_start_ns,1994.5
hre_metal,cell_area_um2,8594.87
hre_metal,core_area_um2,28086
hre_metal,die_area_um2,28844.9
hre_metal,die_aspect,1.5
hre_metal,excepted_endpoints,0
hre_metal,exceptions,4
hre_metal,hold_slack_ns,0.008866
hre_metal,period_ns,0.833
hre_metal,power_mw,76.6573
hre_metal,setup_slack_ns,0.010459
hre_metal,synth_cells,50882
hre_metal,timed_endpoints,42268
hre_metal,wire_length_um,450672
