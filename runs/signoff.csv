name,figure,value
sinu_tsp,bench_cycles,42363
sinu_tsp,bench_idle_end_ns,297964
sinu_tsp,bench_idle_start_ns,215284
sinu_tsp,bench_singles_per_kcycle,125
sinu_tsp,bench_workload_end_ns,292084
sinu_tsp,bench_workload_start_ns,215284
sinu_tsp,cell_area_um2,1.32406e+06
sinu_tsp,core_area_um2,3.39474e+06
sinu_tsp,die_area_um2,3.59339e+06
sinu_tsp,excepted_endpoints,2108
sinu_tsp,exceptions,8
sinu_tsp,hold_slack_ns,-0.045958
sinu_tsp,max_delays_ns,7.5
sinu_tsp,period_ns,7.5
sinu_tsp,power_mw,23.518
sinu_tsp,setup_slack_ns,-0.023173
sinu_tsp,synth_cells,135157
sinu_tsp,timed_endpoints,47882
sinu_tsp,wire_length_um,4.30448e+06
