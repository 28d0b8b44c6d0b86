name,figure,value
tse_part,cell_area_um2,8464.43
tse_part,core_area_um2,20428.3
tse_part,die_area_um2,21073.5
tse_part,excepted_endpoints,860
tse_part,exceptions,20
tse_part,hold_slack_ns,0.011014
tse_part,max_delays_ns,2.66667
tse_part,period_ns,0.66667
tse_part,power_mw,29.0429
tse_part,setup_slack_ns,0.019436
tse_part,synth_cells,43252
tse_part,timed_endpoints,88549
tse_part,wire_length_um,436289
tse_top,bench_cycles_per_event,4
tse_top,bench_latency_cycles,24
tse_top,cell_area_um2,3053.04
tse_top,core_area_um2,117204
tse_top,die_area_um2,118805
tse_top,excepted_endpoints,6582
tse_top,exceptions,20
tse_top,hold_slack_ns,0.005863
tse_top,max_delays_ns,7.66667
tse_top,period_ns,0.66667
tse_top,power_mw,131.544
tse_top,setup_slack_ns,0
tse_top,synth_cells,10275
tse_top,timed_endpoints,34634
tse_top,wire_length_um,670338
tse_top_eco,bench_cycles_per_event,4
tse_top_eco,bench_latency_cycles,24
tse_top_eco,cell_area_um2,3053.26
tse_top_eco,core_area_um2,117204
tse_top_eco,die_area_um2,118805
tse_top_eco,excepted_endpoints,6582
tse_top_eco,exceptions,20
tse_top_eco,hold_slack_ns,0.005863
tse_top_eco,max_delays_ns,7.66667
tse_top_eco,period_ns,0.66667
tse_top_eco,power_mw,131.544
tse_top_eco,setup_slack_ns,0
tse_top_eco,synth_cells,10259
tse_top_eco,timed_endpoints,34634
tse_top_eco,wire_length_um,670346
