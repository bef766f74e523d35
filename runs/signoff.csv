name,figure,value
greylock_dbe,bench_band_latency_cycles,878
greylock_dbe,bench_dump_interval_cycles,1024
greylock_dbe,bench_full_load_end_ns,67691.2
greylock_dbe,bench_full_load_start_ns,52331.2
greylock_dbe,cell_area_um2,1.24463e+06
greylock_dbe,core_area_um2,3.96114e+06
greylock_dbe,die_area_um2,4.1195e+06
greylock_dbe,excepted_endpoints,302
greylock_dbe,exceptions,12
greylock_dbe,hold_slack_ns,0.023651
greylock_dbe,max_delays_ns,7.5
greylock_dbe,period_ns,7.5
greylock_dbe,power_mw,148.856
greylock_dbe,setup_slack_ns,0.124622
greylock_dbe,synth_cells,56478
greylock_dbe,timed_endpoints,56778
greylock_dbe,wire_length_um,3.39268e+06
greylock_dbe_eco1,bench_band_latency_cycles,878
greylock_dbe_eco1,bench_dump_interval_cycles,1024
greylock_dbe_eco1,bench_full_load_end_ns,67691.2
greylock_dbe_eco1,bench_full_load_start_ns,52331.2
greylock_dbe_eco1,cell_area_um2,1.24749e+06
greylock_dbe_eco1,core_area_um2,3.96114e+06
greylock_dbe_eco1,die_area_um2,4.1195e+06
greylock_dbe_eco1,excepted_endpoints,304
greylock_dbe_eco1,exceptions,12
greylock_dbe_eco1,hold_slack_ns,0.02653
greylock_dbe_eco1,max_delays_ns,7.5
greylock_dbe_eco1,period_ns,7.5
greylock_dbe_eco1,power_mw,148.929
greylock_dbe_eco1,setup_slack_ns,0.109267
greylock_dbe_eco1,synth_cells,56462
greylock_dbe_eco1,timed_endpoints,56814
greylock_dbe_eco1,wire_length_um,3.4239e+06
greylock_dbe_eco2,bench_band_latency_cycles,878
greylock_dbe_eco2,bench_dump_interval_cycles,1024
greylock_dbe_eco2,bench_full_load_end_ns,67691.2
greylock_dbe_eco2,bench_full_load_start_ns,52331.2
greylock_dbe_eco2,cell_area_um2,1.24805e+06
greylock_dbe_eco2,core_area_um2,3.96114e+06
greylock_dbe_eco2,die_area_um2,4.1195e+06
greylock_dbe_eco2,excepted_endpoints,304
greylock_dbe_eco2,exceptions,12
greylock_dbe_eco2,hold_slack_ns,0.025646
greylock_dbe_eco2,max_delays_ns,7.5
greylock_dbe_eco2,period_ns,7.5
greylock_dbe_eco2,power_mw,148.942
greylock_dbe_eco2,setup_slack_ns,0.109267
greylock_dbe_eco2,synth_cells,56463
greylock_dbe_eco2,timed_endpoints,56832
greylock_dbe_eco2,wire_length_um,3.43532e+06
