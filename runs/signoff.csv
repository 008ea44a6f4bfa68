name,figure,value
ahe,bench_cycles_per_hit,2.346
ahe,bench_full_cycles_per_hit,2.346
ahe,bench_lanes,10
ahe,bench_quarter_cycles_per_hit,9.385
ahe,bench_window_end_ns,1823.39
ahe,bench_window_start_ns,763.812
ahe,cell_area_um2,6824.07
ahe,core_area_um2,19321.3
ahe,cycles_per_hit_8_lanes,2.9325
ahe,die_area_um2,19954.5
ahe,excepted_endpoints,0
ahe,exceptions,2
ahe,hold_slack_ns,0.013688
ahe,period_ns,1.176
ahe,power_mw,34.3225
ahe,setup_slack_ns,0.044333
ahe,synth_cells,35178
ahe,timed_endpoints,39248
ahe,wire_length_um,417267
ahe_eco,bench_cycles_per_hit,2.346
ahe_eco,bench_full_cycles_per_hit,2.346
ahe_eco,bench_lanes,10
ahe_eco,bench_quarter_cycles_per_hit,9.385
ahe_eco,bench_window_end_ns,1823.39
ahe_eco,bench_window_start_ns,763.812
ahe_eco,cell_area_um2,6828.38
ahe_eco,core_area_um2,19321.3
ahe_eco,cycles_per_hit_8_lanes,2.9325
ahe_eco,die_area_um2,19954.5
ahe_eco,excepted_endpoints,0
ahe_eco,exceptions,2
ahe_eco,hold_slack_ns,0.013688
ahe_eco,period_ns,1.176
ahe_eco,power_mw,34.3233
ahe_eco,setup_slack_ns,0.044188
ahe_eco,synth_cells,35229
ahe_eco,timed_endpoints,39248
ahe_eco,wire_length_um,418090
ahe_l8,bench_cycles_per_hit,2.898
ahe_l8,bench_full_cycles_per_hit,2.898
ahe_l8,bench_lanes,8
ahe_l8,bench_quarter_cycles_per_hit,11.596
ahe_l8,bench_window_end_ns,2182.07
ahe_l8,bench_window_start_ns,873.18
ahe_l8,cell_area_um2,5698.45
ahe_l8,core_area_um2,16523
ahe_l8,cycles_per_hit,2.898
ahe_l8,die_area_um2,17139.7
ahe_l8,excepted_endpoints,0
ahe_l8,exceptions,2
ahe_l8,hold_slack_ns,0.010868
ahe_l8,lanes,8
ahe_l8,period_ns,1.176
ahe_l8,power_mw,28.8678
ahe_l8,setup_slack_ns,0.062256
ahe_l8,synth_cells,29718
ahe_l8,timed_endpoints,32570
ahe_l8,wire_length_um,346386
ahe_l8_950,bench_cycles_per_hit,2.898
ahe_l8_950,bench_full_cycles_per_hit,2.898
ahe_l8_950,bench_lanes,8
ahe_l8_950,bench_quarter_cycles_per_hit,11.596
ahe_l8_950,bench_window_end_ns,1951.99
ahe_l8_950,bench_window_start_ns,781.11
ahe_l8_950,cell_area_um2,5740.96
ahe_l8_950,core_area_um2,16523
ahe_l8_950,cycles_per_hit,2.898
ahe_l8_950,die_area_um2,17139.7
ahe_l8_950,excepted_endpoints,0
ahe_l8_950,exceptions,2
ahe_l8_950,hold_slack_ns,0.012638
ahe_l8_950,lanes,8
ahe_l8_950,period_ns,1.052
ahe_l8_950,power_mw,30.5281
ahe_l8_950,setup_slack_ns,0.060155
ahe_l8_950,synth_cells,29801
ahe_l8_950,timed_endpoints,32570
ahe_l8_950,wire_length_um,349038
ahe_l8_950_write_first,bench_cycles_per_hit,2.898
ahe_l8_950_write_first,bench_full_cycles_per_hit,2.898
ahe_l8_950_write_first,bench_lanes,8
ahe_l8_950_write_first,bench_quarter_cycles_per_hit,11.596
ahe_l8_950_write_first,bench_window_end_ns,1951.99
ahe_l8_950_write_first,bench_window_start_ns,781.11
ahe_l8_950_write_first,cell_area_um2,5740.96
ahe_l8_950_write_first,core_area_um2,16523
ahe_l8_950_write_first,cycles_per_hit,2.898
ahe_l8_950_write_first,die_area_um2,17139.7
ahe_l8_950_write_first,excepted_endpoints,0
ahe_l8_950_write_first,exceptions,2
ahe_l8_950_write_first,hold_slack_ns,0.012638
ahe_l8_950_write_first,lanes,8
ahe_l8_950_write_first,period_ns,1.052
ahe_l8_950_write_first,power_mw,30.5281
ahe_l8_950_write_first,setup_slack_ns,0.060155
ahe_l8_950_write_first,synth_cells,29713
ahe_l8_950_write_first,timed_endpoints,32570
ahe_l8_950_write_first,wire_length_um,349087
ahe_l8_write_first,bench_cycles_per_hit,2.898
ahe_l8_write_first,bench_full_cycles_per_hit,2.898
ahe_l8_write_first,bench_lanes,8
ahe_l8_write_first,bench_quarter_cycles_per_hit,11.596
ahe_l8_write_first,bench_window_end_ns,2182.07
ahe_l8_write_first,bench_window_start_ns,873.18
ahe_l8_write_first,cell_area_um2,5698.45
ahe_l8_write_first,core_area_um2,16523
ahe_l8_write_first,cycles_per_hit,2.898
ahe_l8_write_first,die_area_um2,17139.7
ahe_l8_write_first,excepted_endpoints,0
ahe_l8_write_first,exceptions,2
ahe_l8_write_first,hold_slack_ns,0.01113
ahe_l8_write_first,lanes,8
ahe_l8_write_first,period_ns,1.176
ahe_l8_write_first,power_mw,28.8679
ahe_l8_write_first,setup_slack_ns,0.062256
ahe_l8_write_first,synth_cells,29633
ahe_l8_write_first,timed_endpoints,32570
ahe_l8_write_first,wire_length_um,346443
ahe_metal,bench_cycles_per_hit,2.346
ahe_metal,bench_full_cycles_per_hit,2.346
ahe_metal,bench_lanes,10
ahe_metal,bench_quarter_cycles_per_hit,9.385
ahe_metal,bench_window_end_ns,1823.39
ahe_metal,bench_window_start_ns,763.812
ahe_metal,cell_area_um2,6796.07
ahe_metal,core_area_um2,19321.3
ahe_metal,cycles_per_hit_8_lanes,2.9325
ahe_metal,die_area_um2,19954.5
ahe_metal,excepted_endpoints,0
ahe_metal,exceptions,2
ahe_metal,hold_slack_ns,0.011907
ahe_metal,period_ns,1.176
ahe_metal,power_mw,34.5565
ahe_metal,setup_slack_ns,0.058398
ahe_metal,synth_cells,35265
ahe_metal,timed_endpoints,39252
ahe_metal,wire_length_um,418776
ahe_respin,bench_cycles_per_hit,2.346
ahe_respin,bench_full_cycles_per_hit,2.346
ahe_respin,bench_lanes,10
ahe_respin,bench_quarter_cycles_per_hit,9.385
ahe_respin,bench_window_end_ns,1823.39
ahe_respin,bench_window_start_ns,763.812
ahe_respin,cell_area_um2,6796.07
ahe_respin,core_area_um2,19321.3
ahe_respin,cycles_per_hit_8_lanes,2.9325
ahe_respin,die_area_um2,19954.5
ahe_respin,excepted_endpoints,0
ahe_respin,exceptions,2
ahe_respin,hold_slack_ns,0.011904
ahe_respin,period_ns,1.176
ahe_respin,power_mw,34.5556
ahe_respin,setup_slack_ns,0.058398
ahe_respin,synth_cells,35229
ahe_respin,timed_endpoints,39248
ahe_respin,wire_length_um,418353
ahe_write_first,bench_cycles_per_hit,2.346
ahe_write_first,bench_full_cycles_per_hit,2.346
ahe_write_first,bench_lanes,10
ahe_write_first,bench_quarter_cycles_per_hit,9.385
ahe_write_first,bench_window_end_ns,1823.39
ahe_write_first,bench_window_start_ns,763.812
ahe_write_first,cell_area_um2,6796.07
ahe_write_first,core_area_um2,19321.3
ahe_write_first,cycles_per_hit_8_lanes,2.9325
ahe_write_first,die_area_um2,19954.5
ahe_write_first,excepted_endpoints,0
ahe_write_first,exceptions,2
ahe_write_first,hold_slack_ns,0.011907
ahe_write_first,period_ns,1.176
ahe_write_first,power_mw,34.5565
ahe_write_first,setup_slack_ns,0.058398
ahe_write_first,synth_cells,35116
ahe_write_first,timed_endpoints,39252
ahe_write_first,wire_length_um,418969
