name,figure,value
rre,bench_channel_samples_per_cycle,1
rre,bench_feedback_latency_cycles,511
rre,cell_area_um2,703200
rre,core_area_um2,1.7632e+06
rre,die_area_um2,1.82152e+06
rre,excepted_endpoints,10828
rre,exceptions,10
rre,hold_slack_ns,0.093897
rre,max_delays_ns,7.299
rre,period_ns,7.299
rre,power_mw,45.2543
rre,setup_slack_ns,0.405551
rre,synth_cells,35118
rre,timed_endpoints,32531
rre,wire_length_um,2.02075e+06
rre-eco1,bench_channel_samples_per_cycle,1
rre-eco1,bench_feedback_latency_cycles,511
rre-eco1,cell_area_um2,706457
rre-eco1,core_area_um2,1.7632e+06
rre-eco1,die_area_um2,1.82152e+06
rre-eco1,excepted_endpoints,10932
rre-eco1,exceptions,10
rre-eco1,hold_slack_ns,0.085647
rre-eco1,max_delays_ns,7.299
rre-eco1,period_ns,7.299
rre-eco1,power_mw,45.483
rre-eco1,setup_slack_ns,0.636775
rre-eco1,synth_cells,35580
rre-eco1,timed_endpoints,32639
rre-eco1,wire_length_um,2.0461e+06
rre12,bench_channel_samples_per_cycle,1
rre12,bench_feedback_latency_cycles,511
rre12,cell_area_um2,868740
rre12,core_area_um2,2.05945e+06
rre12,die_area_um2,2.12271e+06
rre12,excepted_endpoints,14086
rre12,exceptions,10
rre12,hold_slack_ns,0.085567
rre12,max_delays_ns,7.299
rre12,period_ns,7.299
rre12,power_mw,52.3065
rre12,setup_slack_ns,0.324167
rre12,synth_cells,39301
rre12,timed_endpoints,42091
rre12,wire_length_um,2.50728e+06
rre12-eco1,bench_channel_samples_per_cycle,1
rre12-eco1,bench_feedback_latency_cycles,511
rre12-eco1,cell_area_um2,865518
rre12-eco1,core_area_um2,2.05945e+06
rre12-eco1,die_area_um2,2.12271e+06
rre12-eco1,excepted_endpoints,14124
rre12-eco1,exceptions,10
rre12-eco1,hold_slack_ns,0.10361
rre12-eco1,max_delays_ns,7.299
rre12-eco1,period_ns,7.299
rre12-eco1,power_mw,52.3689
rre12-eco1,setup_slack_ns,0.552045
rre12-eco1,synth_cells,39269
rre12-eco1,timed_endpoints,42197
rre12-eco1,wire_length_um,2.46235e+06
rre12c,bench_channel_samples_per_cycle,1
rre12c,bench_feedback_latency_cycles,511
rre12c,cell_area_um2,817453
rre12c,core_area_um2,1.95814e+06
rre12c,die_area_um2,2.0197e+06
rre12c,excepted_endpoints,14178
rre12c,exceptions,10
rre12c,hold_slack_ns,0.063433
rre12c,max_delays_ns,7.299
rre12c,period_ns,7.299
rre12c,power_mw,47.8342
rre12c,setup_slack_ns,0.137963
rre12c,synth_cells,35237
rre12c,timed_endpoints,42809
rre12c,wire_length_um,2.4719e+06
rre12lp,bench_channel_samples_per_cycle,1
rre12lp,bench_feedback_latency_cycles,511
rre12lp,cell_area_um2,880214
rre12lp,core_area_um2,2.05945e+06
rre12lp,die_area_um2,2.12271e+06
rre12lp,excepted_endpoints,14112
rre12lp,exceptions,10
rre12lp,hold_slack_ns,0.093278
rre12lp,max_delays_ns,7.299
rre12lp,period_ns,7.299
rre12lp,power_mw,43.0203
rre12lp,setup_slack_ns,0.3928
rre12lp,synth_cells,42236
rre12lp,timed_endpoints,42619
rre12lp,wire_length_um,2.75861e+06
rre12w,bench_channel_samples_per_cycle,1
rre12w,bench_feedback_latency_cycles,511
rre12w,cell_area_um2,826847
rre12w,core_area_um2,2.18967e+06
rre12w,die_area_um2,2.25504e+06
rre12w,excepted_endpoints,14130
rre12w,exceptions,10
rre12w,hold_slack_ns,0.073391
rre12w,max_delays_ns,7.299
rre12w,period_ns,7.299
rre12w,power_mw,50.9283
rre12w,setup_slack_ns,0.163017
rre12w,synth_cells,35319
rre12w,timed_endpoints,42661
rre12w,wire_length_um,2.48236e+06
rre150,bench_channel_samples_per_cycle,1
rre150,bench_feedback_latency_cycles,511
rre150,cell_area_um2,719390
rre150,core_area_um2,1.7632e+06
rre150,die_area_um2,1.82152e+06
rre150,excepted_endpoints,10950
rre150,exceptions,10
rre150,hold_slack_ns,0.091865
rre150,max_delays_ns,6.666
rre150,period_ns,6.666
rre150,power_mw,50.3252
rre150,setup_slack_ns,0.182195
rre150,synth_cells,36261
rre150,timed_endpoints,32693
rre150,wire_length_um,2.07313e+06
rre16w,bench_channel_samples_per_cycle,1
rre16w,bench_feedback_latency_cycles,503
rre16w,cell_area_um2,957778
rre16w,core_area_um2,2.43475e+06
rre16w,die_area_um2,2.50335e+06
rre16w,excepted_endpoints,17318
rre16w,exceptions,10
rre16w,hold_slack_ns,0.074193
rre16w,max_delays_ns,7.299
rre16w,period_ns,7.299
rre16w,power_mw,55.7882
rre16w,setup_slack_ns,0.235501
rre16w,synth_cells,39146
rre16w,timed_endpoints,52069
rre16w,wire_length_um,2.96078e+06
