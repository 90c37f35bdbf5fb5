name,figure,value
ec_pair,bench_sweep_cycles,94
ec_pair,cell_area_um2,385923
ec_pair,core_area_um2,1.05651e+06
ec_pair,die_area_um2,1.07449e+06
ec_pair,excepted_endpoints,6706
ec_pair,exceptions,6
ec_pair,hold_slack_ns,0.072662
ec_pair,max_delays_ns,47.142
ec_pair,period_ns,7.142
ec_pair,power_mw,36.0298
ec_pair,setup_slack_ns,0.013852
ec_pair,synth_cells,18177
ec_pair,timed_endpoints,20573
ec_pair,wire_length_um,1.06246e+06
ec_top,bench_sweep_cycles,94
ec_top,bench_train_columns,1
ec_top,bench_train_cycles,4130
ec_top,cell_area_um2,740976
ec_top,core_area_um2,8.18097e+06
ec_top,die_area_um2,8.18097e+06
ec_top,excepted_endpoints,12174
ec_top,exceptions,16
ec_top,hold_slack_ns,0.030322
ec_top,max_delays_ns,117.142
ec_top,period_ns,7.142
ec_top,power_mw,159.686
ec_top,setup_slack_ns,-0.462855
ec_top,synth_cells,33893
ec_top,timed_endpoints,34780
ec_top,train_column_cycles,4130
ec_top,wire_length_um,3.78018e+06
