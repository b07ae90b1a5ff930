name,figure,value
dpd,bench_latency_cycles,10
dpd,bench_samples_per_cycle,2
dpd,cell_area_um2,442701
dpd,core_area_um2,1.94679e+06
dpd,die_area_um2,1.99698e+06
dpd,excepted_endpoints,5366
dpd,exceptions,20
dpd,hold_slack_ns,0.083884
dpd,max_delays_ns,68.695
dpd,period_ns,8.695
dpd,power_mw,58.2806
dpd,setup_slack_ns,0.987542
dpd,synth_cells,31570
dpd,timed_endpoints,12648
dpd,wire_length_um,1.37725e+06
dpd-decap,bench_latency_cycles,10
dpd-decap,bench_samples_per_cycle,2
dpd-decap,cell_area_um2,443033
dpd-decap,core_area_um2,1.94679e+06
dpd-decap,die_area_um2,1.99698e+06
dpd-decap,excepted_endpoints,5378
dpd-decap,exceptions,20
dpd-decap,hold_slack_ns,0.083995
dpd-decap,max_delays_ns,68.695
dpd-decap,period_ns,8.695
dpd-decap,power_mw,58.3474
dpd-decap,setup_slack_ns,0.986998
dpd-decap,synth_cells,31559
dpd-decap,timed_endpoints,12660
dpd-decap,wire_length_um,1.3836e+06
dpd-eco,bench_latency_cycles,10
dpd-eco,bench_samples_per_cycle,2
dpd-eco,cell_area_um2,443033
dpd-eco,core_area_um2,1.94679e+06
dpd-eco,die_area_um2,1.99698e+06
dpd-eco,excepted_endpoints,5378
dpd-eco,exceptions,20
dpd-eco,hold_slack_ns,0.083995
dpd-eco,max_delays_ns,68.695
dpd-eco,period_ns,8.695
dpd-eco,power_mw,58.2992
dpd-eco,setup_slack_ns,0.986998
dpd-eco,synth_cells,31559
dpd-eco,timed_endpoints,12660
dpd-eco,wire_length_um,1.3836e+06
dpd-mbist,bench_latency_cycles,10
dpd-mbist,bench_mbist_cycles,10245
dpd-mbist,bench_samples_per_cycle,2
dpd-mbist,cell_area_um2,461197
dpd-mbist,core_area_um2,1.94679e+06
dpd-mbist,die_area_um2,1.99698e+06
dpd-mbist,excepted_endpoints,5740
dpd-mbist,exceptions,20
dpd-mbist,hold_slack_ns,0.102044
dpd-mbist,max_delays_ns,68.695
dpd-mbist,period_ns,8.695
dpd-mbist,power_mw,59.1526
dpd-mbist,setup_slack_ns,0.907523
dpd-mbist,synth_cells,32140
dpd-mbist,timed_endpoints,13866
dpd-mbist,wire_length_um,1.74729e+06
dpd125,bench_latency_cycles,10
dpd125,bench_samples_per_cycle,2
dpd125,cell_area_um2,446647
dpd125,core_area_um2,1.94679e+06
dpd125,die_area_um2,1.99698e+06
dpd125,excepted_endpoints,5378
dpd125,exceptions,20
dpd125,hold_slack_ns,0.068709
dpd125,max_delays_ns,68
dpd125,period_ns,8
dpd125,power_mw,62.8542
dpd125,setup_slack_ns,0.821196
dpd125,synth_cells,31862
dpd125,timed_endpoints,12660
dpd125,wire_length_um,1.36845e+06
dpd125-decap,bench_latency_cycles,10
dpd125-decap,bench_samples_per_cycle,2
dpd125-decap,cell_area_um2,446647
dpd125-decap,core_area_um2,1.94679e+06
dpd125-decap,die_area_um2,1.99698e+06
dpd125-decap,excepted_endpoints,5378
dpd125-decap,exceptions,20
dpd125-decap,hold_slack_ns,0.068709
dpd125-decap,max_delays_ns,68
dpd125-decap,period_ns,8
dpd125-decap,power_mw,62.9021
dpd125-decap,setup_slack_ns,0.821196
dpd125-decap,synth_cells,31862
dpd125-decap,timed_endpoints,12660
dpd125-decap,wire_length_um,1.36845e+06
