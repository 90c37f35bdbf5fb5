name,figure,value
ec_pair,bench_sweep_cycles,94
ec_pair,cell_area_um2,392627
ec_pair,core_area_um2,1.06006e+06
ec_pair,die_area_um2,1.07807e+06
ec_pair,excepted_endpoints,6706
ec_pair,exceptions,6
ec_pair,hold_slack_ns,0.088804
ec_pair,max_delays_ns,47.142
ec_pair,period_ns,7.142
ec_pair,power_mw,47.6847
ec_pair,setup_slack_ns,0.485141
ec_pair,synth_cells,18255
ec_pair,timed_endpoints,20573
ec_pair,wire_length_um,1.06365e+06
ec_pair_160,bench_sweep_cycles,94
ec_pair_160,cell_area_um2,390098
ec_pair_160,core_area_um2,1.06006e+06
ec_pair_160,die_area_um2,1.07807e+06
ec_pair_160,excepted_endpoints,6706
ec_pair_160,exceptions,6
ec_pair_160,hold_slack_ns,0.082663
ec_pair_160,max_delays_ns,46.25
ec_pair_160,period_ns,6.25
ec_pair_160,power_mw,47.5879
ec_pair_160,setup_slack_ns,0.063724
ec_pair_160,synth_cells,18233
ec_pair_160,timed_endpoints,20573
ec_pair_160,wire_length_um,1.12377e+06
ec_pair_eco,bench_sweep_cycles,94
ec_pair_eco,cell_area_um2,392629
ec_pair_eco,core_area_um2,1.06006e+06
ec_pair_eco,die_area_um2,1.07807e+06
ec_pair_eco,excepted_endpoints,6706
ec_pair_eco,exceptions,6
ec_pair_eco,hold_slack_ns,0.08832
ec_pair_eco,max_delays_ns,47.142
ec_pair_eco,period_ns,7.142
ec_pair_eco,power_mw,47.6888
ec_pair_eco,setup_slack_ns,0.482017
ec_pair_eco,synth_cells,18221
ec_pair_eco,timed_endpoints,20573
ec_pair_eco,wire_length_um,1.06407e+06
ec_top,bench_sweep_cycles,94
ec_top,bench_train_columns,1
ec_top,bench_train_cycles,4130
ec_top,cell_area_um2,758853
ec_top,core_area_um2,8.22643e+06
ec_top,die_area_um2,8.22643e+06
ec_top,excepted_endpoints,11846
ec_top,exceptions,16
ec_top,hold_slack_ns,0.055519
ec_top,max_delays_ns,117.142
ec_top,period_ns,7.142
ec_top,power_mw,206.84
ec_top,setup_slack_ns,0.433006
ec_top,synth_cells,34241
ec_top,timed_endpoints,34956
ec_top,train_column_cycles,4130
ec_top,wire_length_um,3.48259e+06
ec_top_160,bench_sweep_cycles,94
ec_top_160,bench_train_columns,1
ec_top_160,bench_train_cycles,4529
ec_top_160,cell_area_um2,763177
ec_top_160,core_area_um2,8.22643e+06
ec_top_160,die_area_um2,8.22643e+06
ec_top_160,excepted_endpoints,12152
ec_top_160,exceptions,16
ec_top_160,hold_slack_ns,0.056125
ec_top_160,max_delays_ns,116.25
ec_top_160,period_ns,6.25
ec_top_160,power_mw,208.629
ec_top_160,setup_slack_ns,0.168193
ec_top_160,synth_cells,34669
ec_top_160,timed_endpoints,35874
ec_top_160,train_column_cycles,4529
ec_top_160,wire_length_um,3.43891e+06
ec_top_eco,bench_sweep_cycles,94
ec_top_eco,bench_train_columns,1
ec_top_eco,bench_train_cycles,4130
ec_top_eco,cell_area_um2,758853
ec_top_eco,core_area_um2,8.22643e+06
ec_top_eco,die_area_um2,8.22643e+06
ec_top_eco,excepted_endpoints,11846
ec_top_eco,exceptions,16
ec_top_eco,hold_slack_ns,0.055519
ec_top_eco,max_delays_ns,117.142
ec_top_eco,period_ns,7.142
ec_top_eco,power_mw,206.856
ec_top_eco,setup_slack_ns,0.428606
ec_top_eco,synth_cells,34241
ec_top_eco,timed_endpoints,34956
ec_top_eco,train_column_cycles,4130
ec_top_eco,wire_length_um,3.48259e+06
