name,figure,value
dpd,bench_latency_cycles,10
dpd,bench_samples_per_cycle,2
dpd,cell_area_um2,438635
dpd,core_area_um2,1.94679e+06
dpd,die_area_um2,1.99698e+06
dpd,excepted_endpoints,5434
dpd,exceptions,20
dpd,hold_slack_ns,0.064097
dpd,max_delays_ns,68.695
dpd,period_ns,8.695
dpd,power_mw,58.0545
dpd,setup_slack_ns,0.733026
dpd,synth_cells,31524
dpd,timed_endpoints,12716
dpd,wire_length_um,1.36421e+06
