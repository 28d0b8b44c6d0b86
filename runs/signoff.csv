name,figure,value
tse_part,cell_area_um2,8518.79
tse_part,core_area_um2,20428.3
tse_part,die_area_um2,21073.5
tse_part,excepted_endpoints,860
tse_part,exceptions,20
tse_part,hold_slack_ns,0.014645
tse_part,max_delays_ns,2.66667
tse_part,period_ns,0.66667
tse_part,power_mw,29.3316
tse_part,setup_slack_ns,0.018679
tse_part,synth_cells,43252
tse_part,timed_endpoints,88549
tse_part,wire_length_um,435301
tse_top,bench_cycles_per_event,4
tse_top,bench_latency_cycles,24
tse_top,cell_area_um2,3351.11
tse_top,core_area_um2,117204
tse_top,die_area_um2,118805
tse_top,excepted_endpoints,6592
tse_top,exceptions,20
tse_top,hold_slack_ns,0.003564
tse_top,max_delays_ns,7.66667
tse_top,period_ns,0.66667
tse_top,power_mw,131.647
tse_top,setup_slack_ns,0
tse_top,synth_cells,10352
tse_top,timed_endpoints,34634
tse_top,wire_length_um,660670
