name,figure,value
belluno_cfr,bench_cycles_per_sample,8
belluno_cfr,bench_latency_cycles,314
belluno_cfr,bench_taps,31
belluno_cfr,cell_area_um2,8864.55
belluno_cfr,core_area_um2,17019.5
belluno_cfr,die_area_um2,18198.8
belluno_cfr,excepted_endpoints,222
belluno_cfr,exceptions,16
belluno_cfr,hold_slack_ns,0.009847
belluno_cfr,latency_margin_cycles,6
belluno_cfr,max_delays_ns,16.3335
belluno_cfr,period_ns,0.889
belluno_cfr,power_mw,32.839
belluno_cfr,setup_slack_ns,0.031833
belluno_cfr,synth_cells,49868
belluno_cfr,timed_endpoints,41761
belluno_cfr,wire_length_um,280251
belluno_cfr_1200,bench_cycles_per_sample,8
belluno_cfr_1200,bench_latency_cycles,314
belluno_cfr_1200,bench_taps,31
belluno_cfr_1200,cell_area_um2,9141.85
belluno_cfr_1200,core_area_um2,17019.5
belluno_cfr_1200,die_area_um2,18198.8
belluno_cfr_1200,excepted_endpoints,350
belluno_cfr_1200,exceptions,16
belluno_cfr_1200,hold_slack_ns,0.011626
belluno_cfr_1200,latency_margin_cycles,6
belluno_cfr_1200,max_delays_ns,16.2495
belluno_cfr_1200,period_ns,0.833
belluno_cfr_1200,power_mw,34.9547
belluno_cfr_1200,setup_slack_ns,0.030581
belluno_cfr_1200,synth_cells,50405
belluno_cfr_1200,timed_endpoints,42181
belluno_cfr_1200,wire_length_um,278429
belluno_cfr_1200_fix,bench_cycles_per_sample,8
belluno_cfr_1200_fix,bench_latency_cycles,314
belluno_cfr_1200_fix,bench_taps,31
belluno_cfr_1200_fix,cell_area_um2,9141.85
belluno_cfr_1200_fix,core_area_um2,17019.5
belluno_cfr_1200_fix,die_area_um2,18198.8
belluno_cfr_1200_fix,excepted_endpoints,350
belluno_cfr_1200_fix,exceptions,16
belluno_cfr_1200_fix,hold_slack_ns,0.011626
belluno_cfr_1200_fix,latency_margin_cycles,6
belluno_cfr_1200_fix,max_delays_ns,16.2495
belluno_cfr_1200_fix,period_ns,0.833
belluno_cfr_1200_fix,power_mw,34.9547
belluno_cfr_1200_fix,setup_slack_ns,0.030581
belluno_cfr_1200_fix,synth_cells,50405
belluno_cfr_1200_fix,timed_endpoints,42181
belluno_cfr_1200_fix,wire_length_um,278429
belluno_cfr_compact,bench_cycles_per_sample,8
belluno_cfr_compact,bench_latency_cycles,314
belluno_cfr_compact,bench_taps,31
belluno_cfr_compact,cell_area_um2,9107.7
belluno_cfr_compact,core_area_um2,14864.6
belluno_cfr_compact,die_area_um2,15968
belluno_cfr_compact,excepted_endpoints,350
belluno_cfr_compact,exceptions,16
belluno_cfr_compact,hold_slack_ns,0.011472
belluno_cfr_compact,latency_margin_cycles,6
belluno_cfr_compact,max_delays_ns,16.3335
belluno_cfr_compact,period_ns,0.889
belluno_cfr_compact,power_mw,32.5755
belluno_cfr_compact,setup_slack_ns,0.02444
belluno_cfr_compact,synth_cells,49854
belluno_cfr_compact,timed_endpoints,42169
belluno_cfr_compact,wire_length_um,249182
belluno_cfr_compact_lp,bench_cycles_per_sample,8
belluno_cfr_compact_lp,bench_latency_cycles,314
belluno_cfr_compact_lp,bench_taps,31
belluno_cfr_compact_lp,cell_area_um2,9147.91
belluno_cfr_compact_lp,core_area_um2,14864.6
belluno_cfr_compact_lp,die_area_um2,15968
belluno_cfr_compact_lp,excepted_endpoints,350
belluno_cfr_compact_lp,exceptions,16
belluno_cfr_compact_lp,hold_slack_ns,0.011715
belluno_cfr_compact_lp,latency_margin_cycles,6
belluno_cfr_compact_lp,max_delays_ns,16.3335
belluno_cfr_compact_lp,period_ns,0.889
belluno_cfr_compact_lp,power_mw,29.5378
belluno_cfr_compact_lp,setup_slack_ns,0.030371
belluno_cfr_compact_lp,synth_cells,50243
belluno_cfr_compact_lp,timed_endpoints,42433
belluno_cfr_compact_lp,wire_length_um,252148
belluno_cfr_eco,bench_cycles_per_sample,8
belluno_cfr_eco,bench_latency_cycles,314
belluno_cfr_eco,bench_taps,31
belluno_cfr_eco,cell_area_um2,8934.8
belluno_cfr_eco,core_area_um2,17019.5
belluno_cfr_eco,die_area_um2,18198.8
belluno_cfr_eco,excepted_endpoints,350
belluno_cfr_eco,exceptions,16
belluno_cfr_eco,hold_slack_ns,0.007651
belluno_cfr_eco,latency_margin_cycles,6
belluno_cfr_eco,max_delays_ns,16.3335
belluno_cfr_eco,period_ns,0.889
belluno_cfr_eco,power_mw,33.0257
belluno_cfr_eco,setup_slack_ns,0.031833
belluno_cfr_eco,synth_cells,49954
belluno_cfr_eco,timed_endpoints,42173
belluno_cfr_eco,wire_length_um,285371
belluno_cfr_mrev1,bench_cycles_per_sample,8
belluno_cfr_mrev1,bench_latency_cycles,314
belluno_cfr_mrev1,bench_taps,31
belluno_cfr_mrev1,cell_area_um2,9104.34
belluno_cfr_mrev1,core_area_um2,17019.5
belluno_cfr_mrev1,die_area_um2,18198.8
belluno_cfr_mrev1,excepted_endpoints,350
belluno_cfr_mrev1,exceptions,16
belluno_cfr_mrev1,hold_slack_ns,0.007636
belluno_cfr_mrev1,latency_margin_cycles,6
belluno_cfr_mrev1,max_delays_ns,16.3335
belluno_cfr_mrev1,period_ns,0.889
belluno_cfr_mrev1,power_mw,33.0315
belluno_cfr_mrev1,setup_slack_ns,0.031842
belluno_cfr_mrev1,synth_cells,49854
belluno_cfr_mrev1,timed_endpoints,42173
belluno_cfr_mrev1,wire_length_um,286272
belluno_cfr_spare,bench_cycles_per_sample,8
belluno_cfr_spare,bench_latency_cycles,314
belluno_cfr_spare,bench_taps,31
belluno_cfr_spare,cell_area_um2,9104.34
belluno_cfr_spare,core_area_um2,17019.5
belluno_cfr_spare,die_area_um2,18198.8
belluno_cfr_spare,excepted_endpoints,350
belluno_cfr_spare,exceptions,16
belluno_cfr_spare,hold_slack_ns,0.007654
belluno_cfr_spare,latency_margin_cycles,6
belluno_cfr_spare,max_delays_ns,16.3335
belluno_cfr_spare,period_ns,0.889
belluno_cfr_spare,power_mw,33.0312
belluno_cfr_spare,setup_slack_ns,0.031842
belluno_cfr_spare,synth_cells,49954
belluno_cfr_spare,timed_endpoints,42173
belluno_cfr_spare,wire_length_um,286193
