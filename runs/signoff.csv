name,figure,value
dir_slice-base,bench_cycles,4364
dir_slice-base,bench_idle_latency_cycles,10
dir_slice-base,bench_lock_write_retries,2
dir_slice-base,bench_random_responses_per_kcycle,1316
dir_slice-base,bench_recalls_in_flight_max,128
dir_slice-base,bench_recalls_per_kcycle,1000
dir_slice-base,bench_responses_per_kcycle,1997
dir_slice-base,cell_area_um2,4536.68
dir_slice-base,core_area_um2,21256.5
dir_slice-base,die_area_um2,21959.6
dir_slice-base,excepted_endpoints,0
dir_slice-base,exceptions,1
dir_slice-base,hold_slack_ns,0.009639
dir_slice-base,period_ns,1.111
dir_slice-base,power_mw,35.2144
dir_slice-base,setup_slack_ns,0.061176
dir_slice-base,synth_cells,25788
dir_slice-base,timed_endpoints,28477
dir_slice-base,wire_length_um,338077
dir_slice-bin1000,bench_cycles,4364
dir_slice-bin1000,bench_idle_latency_cycles,10
dir_slice-bin1000,bench_lock_write_retries,2
dir_slice-bin1000,bench_random_responses_per_kcycle,1316
dir_slice-bin1000,bench_recalls_in_flight_max,128
dir_slice-bin1000,bench_recalls_per_kcycle,1000
dir_slice-bin1000,bench_responses_per_kcycle,1997
dir_slice-bin1000,cell_area_um2,4536.68
dir_slice-bin1000,core_area_um2,21256.5
dir_slice-bin1000,die_area_um2,21959.6
dir_slice-bin1000,excepted_endpoints,0
dir_slice-bin1000,exceptions,1
dir_slice-bin1000,hold_slack_ns,0.009639
dir_slice-bin1000,period_ns,1
dir_slice-bin1000,power_mw,37.4032
dir_slice-bin1000,setup_slack_ns,0.012474
dir_slice-bin1000,synth_cells,25788
dir_slice-bin1000,timed_endpoints,28477
dir_slice-bin1000,wire_length_um,338077
dir_slice-eco940,bench_cycles,4364
dir_slice-eco940,bench_idle_latency_cycles,10
dir_slice-eco940,bench_lock_write_retries,2
dir_slice-eco940,bench_random_responses_per_kcycle,1316
dir_slice-eco940,bench_recalls_in_flight_max,128
dir_slice-eco940,bench_recalls_per_kcycle,1000
dir_slice-eco940,bench_responses_per_kcycle,1997
dir_slice-eco940,cell_area_um2,4536.68
dir_slice-eco940,core_area_um2,21256.5
dir_slice-eco940,die_area_um2,21959.6
dir_slice-eco940,excepted_endpoints,0
dir_slice-eco940,exceptions,1
dir_slice-eco940,hold_slack_ns,0.009639
dir_slice-eco940,period_ns,1.064
dir_slice-eco940,power_mw,36.0503
dir_slice-eco940,setup_slack_ns,0.054369
dir_slice-eco940,synth_cells,25788
dir_slice-eco940,timed_endpoints,28477
dir_slice-eco940,wire_length_um,338077
dir_top-base,bench_cycles,4364
dir_top-base,bench_idle_latency_cycles,10
dir_top-base,bench_lock_write_retries,2
dir_top-base,bench_random_responses_per_kcycle,1316
dir_top-base,bench_recalls_in_flight_max,128
dir_top-base,bench_recalls_per_kcycle,1000
dir_top-base,bench_responses_per_kcycle,1997
dir_top-base,cell_area_um2,6853.12
dir_top-base,core_area_um2,111215
dir_top-base,die_area_um2,112756
dir_top-base,excepted_endpoints,1686
dir_top-base,exceptions,8
dir_top-base,hold_slack_ns,0.002904
dir_top-base,max_delays_ns,11
dir_top-base,period_ns,1.111
dir_top-base,power_mw,170.429
dir_top-base,setup_slack_ns,0.078872
dir_top-base,synth_cells,31947
dir_top-base,timed_endpoints,42190
dir_top-base,wire_length_um,461215
dir_top-bin1000,bench_cycles,4364
dir_top-bin1000,bench_idle_latency_cycles,10
dir_top-bin1000,bench_lock_write_retries,2
dir_top-bin1000,bench_random_responses_per_kcycle,1316
dir_top-bin1000,bench_recalls_in_flight_max,128
dir_top-bin1000,bench_recalls_per_kcycle,1000
dir_top-bin1000,bench_responses_per_kcycle,1997
dir_top-bin1000,cell_area_um2,6853.12
dir_top-bin1000,core_area_um2,111215
dir_top-bin1000,die_area_um2,112756
dir_top-bin1000,excepted_endpoints,1686
dir_top-bin1000,exceptions,8
dir_top-bin1000,hold_slack_ns,0.002903
dir_top-bin1000,max_delays_ns,11
dir_top-bin1000,period_ns,1
dir_top-bin1000,power_mw,181.556
dir_top-bin1000,setup_slack_ns,0.0283
dir_top-bin1000,synth_cells,31947
dir_top-bin1000,timed_endpoints,42190
dir_top-bin1000,wire_length_um,461215
dir_top-eco940,bench_cycles,4364
dir_top-eco940,bench_idle_latency_cycles,10
dir_top-eco940,bench_lock_write_retries,2
dir_top-eco940,bench_random_responses_per_kcycle,1316
dir_top-eco940,bench_recalls_in_flight_max,128
dir_top-eco940,bench_recalls_per_kcycle,1000
dir_top-eco940,bench_responses_per_kcycle,1997
dir_top-eco940,cell_area_um2,6853.12
dir_top-eco940,core_area_um2,111215
dir_top-eco940,die_area_um2,112756
dir_top-eco940,excepted_endpoints,1686
dir_top-eco940,exceptions,8
dir_top-eco940,hold_slack_ns,0.003335
dir_top-eco940,max_delays_ns,11
dir_top-eco940,period_ns,1.064
dir_top-eco940,power_mw,174.728
dir_top-eco940,setup_slack_ns,0.059559
dir_top-eco940,synth_cells,31947
dir_top-eco940,timed_endpoints,42190
dir_top-eco940,wire_length_um,461216
