name,figure,value
acq_corr,bench_cycles,62958
acq_corr,bench_latency_full_us,2345.66
acq_corr,bench_latency_reduced_us,2678.74
acq_corr,bench_power_from_ns,592304
acq_corr,bench_power_to_ns,820324
acq_corr,cell_area_um2,531098
acq_corr,core_area_um2,1.23054e+06
acq_corr,die_area_um2,1.24962e+06
acq_corr,excepted_endpoints,0
acq_corr,exceptions,3
acq_corr,hold_slack_ns,0.062627
acq_corr,period_ns,7.1428
acq_corr,power_mw,27.3601
acq_corr,setup_slack_ns,0.641514
acq_corr,synth_cells,23591
acq_corr,timed_endpoints,30180
acq_corr,wire_length_um,1.30813e+06
burwell_acq,bench_cycles,62958
burwell_acq,bench_latency_full_us,2345.66
burwell_acq,bench_latency_reduced_us,2678.74
burwell_acq,bench_power_from_ns,592304
burwell_acq,bench_power_to_ns,820324
burwell_acq,cell_area_um2,460212
burwell_acq,core_area_um2,7.42882e+06
burwell_acq,die_area_um2,7.88699e+06
burwell_acq,excepted_endpoints,9574
burwell_acq,exceptions,48
burwell_acq,hold_slack_ns,0.082261
burwell_acq,max_delays_ns,27
burwell_acq,period_ns,7.1428
burwell_acq,power_mw,130.329
burwell_acq,setup_slack_ns,0.428909
burwell_acq,synth_cells,17134
burwell_acq,timed_endpoints,40363
burwell_acq,wire_length_um,2.54788e+06
