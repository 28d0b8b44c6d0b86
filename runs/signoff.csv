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
