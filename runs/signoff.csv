name,figure,value
katsura_siso,bench_cycles,129985
katsura_siso,bench_engines,2
katsura_siso,bench_latency_cycles,534
katsura_siso,bench_loaded_latency_cycles,1406
katsura_siso,bench_throughput_5400_msym_s,254.6
katsura_siso,bench_throughput_768_msym_s,254.5
katsura_siso,bench_throughput_msym_s,255.3
katsura_siso,bench_throughput_per_engine_msym_s,127.65
katsura_siso,cell_area_um2,2.14892e+06
katsura_siso,core_area_um2,4.82284e+06
katsura_siso,die_area_um2,4.9298e+06
katsura_siso,excepted_endpoints,46348
katsura_siso,exceptions,10
katsura_siso,hold_slack_ns,0.086729
katsura_siso,max_delays_ns,7.8
katsura_siso,period_ns,7.8125
katsura_siso,power_mw,236.136
katsura_siso,setup_slack_ns,0.208091
katsura_siso,synth_cells,137193
katsura_siso,throughput_per_engine_msym_s,127.65
katsura_siso,timed_endpoints,107501
katsura_siso,wire_length_um,8.50089e+06
katsura_siso_eco1,bench_cycles,129985
katsura_siso_eco1,bench_engines,2
katsura_siso_eco1,bench_latency_cycles,534
katsura_siso_eco1,bench_loaded_latency_cycles,1406
katsura_siso_eco1,bench_throughput_5400_msym_s,254.6
katsura_siso_eco1,bench_throughput_768_msym_s,254.5
katsura_siso_eco1,bench_throughput_msym_s,255.3
katsura_siso_eco1,bench_throughput_per_engine_msym_s,127.65
katsura_siso_eco1,cell_area_um2,2.14892e+06
katsura_siso_eco1,core_area_um2,4.82284e+06
katsura_siso_eco1,die_area_um2,4.9298e+06
katsura_siso_eco1,excepted_endpoints,46656
katsura_siso_eco1,exceptions,12
katsura_siso_eco1,hold_slack_ns,0.086235
katsura_siso_eco1,max_delays_ns,7.8
katsura_siso_eco1,multicycles,7
katsura_siso_eco1,period_ns,7.8125
katsura_siso_eco1,power_mw,236.793
katsura_siso_eco1,setup_slack_ns,0.210324
katsura_siso_eco1,synth_cells,137446
katsura_siso_eco1,throughput_per_engine_msym_s,127.65
katsura_siso_eco1,timed_endpoints,107708
katsura_siso_eco1,wire_length_um,8.60279e+06
katsura_siso_hs,bench_cycles,129986
katsura_siso_hs,bench_engines,2
katsura_siso_hs,bench_latency_cycles,535
katsura_siso_hs,bench_loaded_latency_cycles,1407
katsura_siso_hs,bench_throughput_5400_msym_s,298.3
katsura_siso_hs,bench_throughput_768_msym_s,298.2
katsura_siso_hs,bench_throughput_msym_s,299.2
katsura_siso_hs,bench_throughput_per_engine_msym_s,149.58
katsura_siso_hs,cell_area_um2,2.09901e+06
katsura_siso_hs,core_area_um2,4.2925e+06
katsura_siso_hs,die_area_um2,4.38672e+06
katsura_siso_hs,excepted_endpoints,34296
katsura_siso_hs,exceptions,10
katsura_siso_hs,hold_slack_ns,0.084772
katsura_siso_hs,max_delays_ns,6.6
katsura_siso_hs,period_ns,6.667
katsura_siso_hs,power_mw,217.06
katsura_siso_hs,setup_slack_ns,0.048399
katsura_siso_hs,synth_cells,139621
katsura_siso_hs,throughput_per_engine_msym_s,149.6
katsura_siso_hs,timed_endpoints,81431
katsura_siso_hs,wire_length_um,8.37121e+06
katsura_siso_lp,bench_cycles,129985
katsura_siso_lp,bench_engines,2
katsura_siso_lp,bench_latency_cycles,534
katsura_siso_lp,bench_loaded_latency_cycles,1406
katsura_siso_lp,bench_throughput_5400_msym_s,254.6
katsura_siso_lp,bench_throughput_768_msym_s,254.5
katsura_siso_lp,bench_throughput_msym_s,255.3
katsura_siso_lp,bench_throughput_per_engine_msym_s,127.65
katsura_siso_lp,cell_area_um2,1.86075e+06
katsura_siso_lp,core_area_um2,4.36679e+06
katsura_siso_lp,die_area_um2,4.47005e+06
katsura_siso_lp,excepted_endpoints,31456
katsura_siso_lp,exceptions,10
katsura_siso_lp,hold_slack_ns,0.095295
katsura_siso_lp,max_delays_ns,7.8
katsura_siso_lp,period_ns,7.8125
katsura_siso_lp,power_mw,202.375
katsura_siso_lp,setup_slack_ns,0.203438
katsura_siso_lp,synth_cells,126285
katsura_siso_lp,throughput_per_engine_msym_s,127.65
katsura_siso_lp,timed_endpoints,74039
katsura_siso_lp,wire_length_um,7.38908e+06
katsura_siso_sp,bench_cycles,129986
katsura_siso_sp,bench_engines,2
katsura_siso_sp,bench_latency_cycles,535
katsura_siso_sp,bench_loaded_latency_cycles,1407
katsura_siso_sp,bench_throughput_5400_msym_s,254.6
katsura_siso_sp,bench_throughput_768_msym_s,254.5
katsura_siso_sp,bench_throughput_msym_s,255.3
katsura_siso_sp,bench_throughput_per_engine_msym_s,127.65
katsura_siso_sp,cell_area_um2,1.9049e+06
katsura_siso_sp,core_area_um2,3.99034e+06
katsura_siso_sp,die_area_um2,4.08408e+06
katsura_siso_sp,excepted_endpoints,34160
katsura_siso_sp,exceptions,10
katsura_siso_sp,hold_slack_ns,0.082944
katsura_siso_sp,max_delays_ns,7.8
katsura_siso_sp,period_ns,7.8125
katsura_siso_sp,power_mw,178.816
katsura_siso_sp,setup_slack_ns,0.29338
katsura_siso_sp,synth_cells,130317
katsura_siso_sp,throughput_per_engine_msym_s,127.65
katsura_siso_sp,timed_endpoints,81161
katsura_siso_sp,wire_length_um,7.78907e+06
