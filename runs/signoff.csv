name,figure,value
rre,bench_channel_samples_per_cycle,1
rre,bench_feedback_latency_cycles,511
rre,cell_area_um2,701766
rre,core_area_um2,1.7632e+06
rre,die_area_um2,1.82152e+06
rre,excepted_endpoints,10834
rre,exceptions,10
rre,hold_slack_ns,0.090923
rre,max_delays_ns,7.299
rre,period_ns,7.299
rre,power_mw,45.1205
rre,setup_slack_ns,0.476685
rre,synth_cells,35403
rre,timed_endpoints,32561
rre,wire_length_um,2.00761e+06
rre-eco1,bench_channel_samples_per_cycle,1
rre-eco1,bench_feedback_latency_cycles,511
rre-eco1,cell_area_um2,704521
rre-eco1,core_area_um2,1.7632e+06
rre-eco1,die_area_um2,1.82152e+06
rre-eco1,excepted_endpoints,10938
rre-eco1,exceptions,10
rre-eco1,hold_slack_ns,0.090923
rre-eco1,max_delays_ns,7.299
rre-eco1,period_ns,7.299
rre-eco1,power_mw,45.2976
rre-eco1,setup_slack_ns,0.214269
rre-eco1,synth_cells,35372
rre-eco1,timed_endpoints,32669
rre-eco1,wire_length_um,2.02692e+06
rre12,bench_channel_samples_per_cycle,1
rre12,bench_feedback_latency_cycles,511
rre12,cell_area_um2,866679
rre12,core_area_um2,2.05945e+06
rre12,die_area_um2,2.12271e+06
rre12,excepted_endpoints,14100
rre12,exceptions,10
rre12,hold_slack_ns,0.097133
rre12,max_delays_ns,7.299
rre12,period_ns,7.299
rre12,power_mw,52.0392
rre12,setup_slack_ns,0.49319
rre12,synth_cells,39005
rre12,timed_endpoints,42153
rre12,wire_length_um,2.45227e+06
rre12-eco1,bench_channel_samples_per_cycle,1
rre12-eco1,bench_feedback_latency_cycles,511
rre12-eco1,cell_area_um2,866679
rre12-eco1,core_area_um2,2.05945e+06
rre12-eco1,die_area_um2,2.12271e+06
rre12-eco1,excepted_endpoints,14106
rre12-eco1,exceptions,10
rre12-eco1,hold_slack_ns,0.097134
rre12-eco1,max_delays_ns,7.299
rre12-eco1,period_ns,7.299
rre12-eco1,power_mw,52.0402
rre12-eco1,setup_slack_ns,0.493038
rre12-eco1,synth_cells,39239
rre12-eco1,timed_endpoints,42157
rre12-eco1,wire_length_um,2.4551e+06
rre12c,bench_channel_samples_per_cycle,1
rre12c,bench_feedback_latency_cycles,511
rre12c,cell_area_um2,814519
rre12c,core_area_um2,1.95814e+06
rre12c,die_area_um2,2.0197e+06
rre12c,excepted_endpoints,14102
rre12c,exceptions,10
rre12c,hold_slack_ns,0.066575
rre12c,max_delays_ns,7.299
rre12c,period_ns,7.299
rre12c,power_mw,47.0664
rre12c,setup_slack_ns,0.179605
rre12c,synth_cells,35259
rre12c,timed_endpoints,42589
rre12c,wire_length_um,2.44452e+06
rre12lp,bench_channel_samples_per_cycle,1
rre12lp,bench_feedback_latency_cycles,511
rre12lp,cell_area_um2,881209
rre12lp,core_area_um2,2.05945e+06
rre12lp,die_area_um2,2.12271e+06
rre12lp,excepted_endpoints,14098
rre12lp,exceptions,10
rre12lp,hold_slack_ns,0.097917
rre12lp,max_delays_ns,7.299
rre12lp,period_ns,7.299
rre12lp,power_mw,42.6555
rre12lp,setup_slack_ns,0.369908
rre12lp,synth_cells,42177
rre12lp,timed_endpoints,42589
rre12lp,wire_length_um,2.71092e+06
rre12w,bench_channel_samples_per_cycle,1
rre12w,bench_feedback_latency_cycles,511
rre12w,cell_area_um2,817852
rre12w,core_area_um2,2.18967e+06
rre12w,die_area_um2,2.25504e+06
rre12w,excepted_endpoints,14140
rre12w,exceptions,10
rre12w,hold_slack_ns,0.039568
rre12w,max_delays_ns,7.299
rre12w,period_ns,7.299
rre12w,power_mw,49.8786
rre12w,setup_slack_ns,0.179763
rre12w,synth_cells,35251
rre12w,timed_endpoints,42699
rre12w,wire_length_um,2.47508e+06
rre150,bench_channel_samples_per_cycle,1
rre150,bench_feedback_latency_cycles,511
rre150,cell_area_um2,716176
rre150,core_area_um2,1.7632e+06
rre150,die_area_um2,1.82152e+06
rre150,excepted_endpoints,10910
rre150,exceptions,10
rre150,hold_slack_ns,0.092293
rre150,max_delays_ns,6.666
rre150,period_ns,6.666
rre150,power_mw,49.5313
rre150,setup_slack_ns,0.192665
rre150,synth_cells,36389
rre150,timed_endpoints,32585
rre150,wire_length_um,2.02144e+06
rre16w,bench_channel_samples_per_cycle,1
rre16w,bench_feedback_latency_cycles,503
rre16w,cell_area_um2,960090
rre16w,core_area_um2,2.43475e+06
rre16w,die_area_um2,2.50335e+06
rre16w,excepted_endpoints,17320
rre16w,exceptions,10
rre16w,hold_slack_ns,0.043701
rre16w,max_delays_ns,7.299
rre16w,period_ns,7.299
rre16w,power_mw,55.5868
rre16w,setup_slack_ns,0.238638
rre16w,synth_cells,39069
rre16w,timed_endpoints,52083
rre16w,wire_length_um,3.05263e+06
