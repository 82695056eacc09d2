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
burwell_acq,bench_cycles,62958
burwell_acq,bench_latency_full_us,2345.66
burwell_acq,bench_latency_reduced_us,2678.74
burwell_acq,bench_power_from_ns,592304
burwell_acq,bench_power_to_ns,820324
burwell_acq,cell_area_um2,468193
burwell_acq,core_area_um2,7.24259e+06
burwell_acq,die_area_um2,7.69485e+06
burwell_acq,excepted_endpoints,9500
burwell_acq,exceptions,48
burwell_acq,hold_slack_ns,0.065877
burwell_acq,max_delays_ns,27
burwell_acq,period_ns,7.1428
burwell_acq,power_mw,128.992
burwell_acq,setup_slack_ns,0.496883
burwell_acq,synth_cells,17292
burwell_acq,timed_endpoints,40374
burwell_acq,wire_length_um,2.30076e+06
