name,figure,value
sinu_tsp,bench_cycles,42377
sinu_tsp,bench_forced_releases_dc_step,0
sinu_tsp,bench_forced_releases_order_all,192
sinu_tsp,bench_forced_releases_order_both,1856
sinu_tsp,bench_forced_releases_order_close,192
sinu_tsp,bench_forced_releases_order_fitter0,215
sinu_tsp,bench_forced_releases_order_fitter1,215
sinu_tsp,bench_forced_releases_order_skew0,215
sinu_tsp,bench_forced_releases_order_skew1,215
sinu_tsp,bench_forced_releases_queue,0
sinu_tsp,bench_forced_releases_r1,0
sinu_tsp,bench_forced_releases_r3,215
sinu_tsp,bench_forced_releases_recovery,0
sinu_tsp,bench_idle_end_ns,264857
sinu_tsp,bench_idle_start_ns,191371
sinu_tsp,bench_late_singles_dc_step,0
sinu_tsp,bench_late_singles_order_all,37
sinu_tsp,bench_late_singles_order_both,0
sinu_tsp,bench_late_singles_order_close,72
sinu_tsp,bench_late_singles_order_fitter0,72
sinu_tsp,bench_late_singles_order_fitter1,72
sinu_tsp,bench_late_singles_order_skew0,40
sinu_tsp,bench_late_singles_order_skew1,41
sinu_tsp,bench_late_singles_queue,0
sinu_tsp,bench_late_singles_r1,0
sinu_tsp,bench_late_singles_r3,0
sinu_tsp,bench_late_singles_recovery,0
sinu_tsp,bench_lateness_lsb_order_all,16387
sinu_tsp,bench_lateness_lsb_order_close,132
sinu_tsp,bench_lateness_lsb_order_fitter0,248
sinu_tsp,bench_lateness_lsb_order_fitter1,250
sinu_tsp,bench_lateness_lsb_order_skew0,16389
sinu_tsp,bench_lateness_lsb_order_skew1,16389
sinu_tsp,bench_singles_per_kcycle,125
sinu_tsp,bench_workload_end_ns,259631
sinu_tsp,bench_workload_start_ns,191371
sinu_tsp,cell_area_um2,1.50767e+06
sinu_tsp,core_area_um2,3.39474e+06
sinu_tsp,die_area_um2,3.59339e+06
sinu_tsp,excepted_endpoints,3378
sinu_tsp,exceptions,8
sinu_tsp,hold_slack_ns,0.031398
sinu_tsp,max_delays_ns,6.666
sinu_tsp,period_ns,6.666
sinu_tsp,power_mw,18.6676
sinu_tsp,setup_slack_ns,0.240551
sinu_tsp,synth_cells,158749
sinu_tsp,timed_endpoints,56922
sinu_tsp,wire_length_um,4.90969e+06
