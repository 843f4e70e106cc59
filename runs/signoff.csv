name,figure,value
rre,bench_channel_samples_per_cycle,1
rre,bench_feedback_latency_cycles,511
rre,cell_area_um2,709180
rre,core_area_um2,1.7632e+06
rre,die_area_um2,1.82192e+06
rre,excepted_endpoints,10830
rre,exceptions,10
rre,hold_slack_ns,0.087394
rre,max_delays_ns,7.299
rre,period_ns,7.299
rre,power_mw,46.0848
rre,setup_slack_ns,0.587594
rre,synth_cells,35403
rre,timed_endpoints,32549
rre,wire_length_um,2.02862e+06
