name,figure,value
hre,bench_idle_end_ns,3515.5
hre,bench_idle_start_ns,371.5
hre,bench_remap_gbps,63.75
hre,bench_remap_latency_max,4
hre,bench_remap_latency_min,4
hre,bench_swap_cycles,4018
hre,bench_swap_recopies,2.67
hre,bench_workload_end_ns,26967.5
hre,bench_workload_start_ns,2391.5
hre,cell_area_um2,8226.65
hre,core_area_um2,28086
hre,die_area_um2,28844.9
hre,die_aspect,1.5
hre,excepted_endpoints,0
hre,exceptions,4
hre,hold_slack_ns,0.007371
hre,period_ns,1
hre,power_mw,63.5227
hre,setup_slack_ns,0.03342
hre,synth_cells,49210
hre,timed_endpoints,41730
hre,wire_length_um,427005
