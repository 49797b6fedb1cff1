name,figure,value
belluno_cfr,bench_cycles_per_sample,8
belluno_cfr,bench_latency_cycles,250
belluno_cfr,bench_taps,23
belluno_cfr,cell_area_um2,8513.6
belluno_cfr,core_area_um2,16402.4
belluno_cfr,die_area_um2,17557.6
belluno_cfr,excepted_endpoints,222
belluno_cfr,exceptions,16
belluno_cfr,hold_slack_ns,0.010351
belluno_cfr,latency_margin_cycles,6
belluno_cfr,max_delays_ns,16.3335
belluno_cfr,period_ns,0.889
belluno_cfr,power_mw,31.6285
belluno_cfr,setup_slack_ns,0.029483
belluno_cfr,synth_cells,48069
belluno_cfr,timed_endpoints,39089
belluno_cfr,wire_length_um,264911
