name,figure,value
acq_corr,bench_cycles,62958
acq_corr,bench_latency_full_us,2345.66
acq_corr,bench_latency_reduced_us,2678.74
acq_corr,bench_power_from_ns,592304
acq_corr,bench_power_to_ns,820324
acq_corr,cell_area_um2,506557
acq_corr,core_area_um2,1.19337e+06
acq_corr,die_area_um2,1.21215e+06
acq_corr,excepted_endpoints,0
acq_corr,exceptions,3
acq_corr,hold_slack_ns,0.06209
acq_corr,period_ns,7.1428
acq_corr,power_mw,27.095
acq_corr,setup_slack_ns,0.69947
acq_corr,synth_cells,22966
acq_corr,timed_endpoints,27783
acq_corr,wire_length_um,1.08427e+06
acq_corr_l40,bench_cycles,62970
acq_corr_l40,bench_latency_full_us,1906.84
acq_corr_l40,bench_latency_reduced_us,2177.86
acq_corr_l40,bench_power_from_ns,592444
acq_corr_l40,bench_power_to_ns,820484
acq_corr_l40,cell_area_um2,576252
acq_corr_l40,core_area_um2,1.3152e+06
acq_corr_l40,die_area_um2,1.33492e+06
acq_corr_l40,excepted_endpoints,0
acq_corr_l40,exceptions,3
acq_corr_l40,hold_slack_ns,0.056447
acq_corr_l40,period_ns,7.1428
acq_corr_l40,power_mw,30.1822
acq_corr_l40,setup_slack_ns,0.791858
acq_corr_l40,synth_cells,25972
acq_corr_l40,timed_endpoints,31794
acq_corr_l40,wire_length_um,1.2411e+06
burwell_acq,bench_cycles,62958
burwell_acq,bench_latency_full_us,2345.66
burwell_acq,bench_latency_reduced_us,2678.74
burwell_acq,bench_power_from_ns,592304
burwell_acq,bench_power_to_ns,820324
burwell_acq,cell_area_um2,468193
burwell_acq,core_area_um2,7.24259e+06
burwell_acq,die_area_um2,7.69485e+06
burwell_acq,excepted_endpoints,9560
burwell_acq,exceptions,48
burwell_acq,hold_slack_ns,0.065877
burwell_acq,max_delays_ns,27
burwell_acq,period_ns,7.1428
burwell_acq,power_mw,128.992
burwell_acq,setup_slack_ns,0.496883
burwell_acq,synth_cells,17292
burwell_acq,timed_endpoints,40374
burwell_acq,wire_length_um,2.36496e+06
burwell_acq_l40,bench_cycles,62970
burwell_acq_l40,bench_latency_full_us,1906.84
burwell_acq_l40,bench_latency_reduced_us,2177.86
burwell_acq_l40,bench_power_from_ns,592444
burwell_acq_l40,bench_power_to_ns,820484
burwell_acq_l40,cell_area_um2,472198
burwell_acq_l40,core_area_um2,7.84488e+06
burwell_acq_l40,die_area_um2,8.31566e+06
burwell_acq_l40,excepted_endpoints,9522
burwell_acq_l40,exceptions,48
burwell_acq_l40,hold_slack_ns,0.08433
burwell_acq_l40,max_delays_ns,27
burwell_acq_l40,period_ns,7.1428
burwell_acq_l40,power_mw,141.562
burwell_acq_l40,setup_slack_ns,0.319731
burwell_acq_l40,synth_cells,17473
burwell_acq_l40,timed_endpoints,40350
burwell_acq_l40,wire_length_um,2.53911e+06
