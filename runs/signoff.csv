name,figure,value
tmu,bench_lanes,4
tmu,bench_search_cycles,8371
tmu,cell_area_um2,1.67563e+06
tmu,core_area_um2,3.70574e+06
tmu,die_area_um2,3.82703e+06
tmu,excepted_endpoints,1067
tmu,exceptions,10
tmu,hold_slack_ns,0.116771
tmu,max_delays_ns,46.45
tmu,period_ns,6.45
tmu,power_mw,89.9081
tmu,search_cycles,8371
tmu,search_overhead_cycles,179
tmu,setup_slack_ns,0.25646
tmu,synth_cells,101672
tmu,timed_endpoints,47949
tmu,wire_length_um,6.14541e+06
tmu_eco,bench_lanes,4
tmu_eco,bench_search_cycles,8371
tmu_eco,cell_area_um2,1.67563e+06
tmu_eco,core_area_um2,3.70574e+06
tmu_eco,die_area_um2,3.82703e+06
tmu_eco,excepted_endpoints,1067
tmu_eco,exceptions,10
tmu_eco,hold_slack_ns,0.1166
tmu_eco,max_delays_ns,46.45
tmu_eco,period_ns,6.45
tmu_eco,power_mw,89.9152
tmu_eco,search_cycles,8371
tmu_eco,search_overhead_cycles,179
tmu_eco,setup_slack_ns,0.252484
tmu_eco,synth_cells,101958
tmu_eco,timed_endpoints,47951
tmu_eco,wire_length_um,6.15095e+06
