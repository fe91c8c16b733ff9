name,figure,value
solano_tme,bench_sweep_cycles,2096
solano_tme,cell_area_um2,8887.87
solano_tme,core_area_um2,33381.8
solano_tme,die_area_um2,34437.4
solano_tme,excepted_endpoints,184
solano_tme,exceptions,16
solano_tme,hold_slack_ns,0.010484
solano_tme,max_delays_ns,1
solano_tme,period_ns,1.111
solano_tme,power_mw,30.565
solano_tme,setup_slack_ns,0.058319
solano_tme,synth_cells,54040
solano_tme,timed_endpoints,37648
solano_tme,wire_length_um,471144
solano_tme-eco,bench_sweep_cycles,2096
solano_tme-eco,cell_area_um2,8893.22
solano_tme-eco,core_area_um2,33381.8
solano_tme-eco,die_area_um2,34437.4
solano_tme-eco,excepted_endpoints,184
solano_tme-eco,exceptions,16
solano_tme-eco,hold_slack_ns,0.010484
solano_tme-eco,max_delays_ns,1
solano_tme-eco,period_ns,1.111
solano_tme-eco,power_mw,30.5707
solano_tme-eco,setup_slack_ns,0.058319
solano_tme-eco,synth_cells,53343
solano_tme-eco,timed_endpoints,37672
solano_tme-eco,wire_length_um,473233
solano_tme-order,bench_sweep_cycles,2096
solano_tme-order,cell_area_um2,8893.79
solano_tme-order,core_area_um2,33381.8
solano_tme-order,die_area_um2,34437.4
solano_tme-order,excepted_endpoints,184
solano_tme-order,exceptions,16
solano_tme-order,hold_slack_ns,0.010484
solano_tme-order,max_delays_ns,1
solano_tme-order,period_ns,1.111
solano_tme-order,power_mw,30.5707
solano_tme-order,setup_slack_ns,0.039215
solano_tme-order,synth_cells,53348
solano_tme-order,timed_endpoints,37672
solano_tme-order,wire_length_um,474025
solano_tme_1ghz,bench_sweep_cycles,2096
solano_tme_1ghz,cell_area_um2,8982.15
solano_tme_1ghz,core_area_um2,33381.8
solano_tme_1ghz,die_area_um2,34437.4
solano_tme_1ghz,excepted_endpoints,184
solano_tme_1ghz,exceptions,16
solano_tme_1ghz,hold_slack_ns,0.010507
solano_tme_1ghz,max_delays_ns,1
solano_tme_1ghz,period_ns,1
solano_tme_1ghz,power_mw,33.7074
solano_tme_1ghz,setup_slack_ns,0.042538
solano_tme_1ghz,synth_cells,54133
solano_tme_1ghz,timed_endpoints,37606
solano_tme_1ghz,wire_length_um,482818
solano_tme_1ghz-eco,bench_sweep_cycles,2096
solano_tme_1ghz-eco,cell_area_um2,8982.15
solano_tme_1ghz-eco,core_area_um2,33381.8
solano_tme_1ghz-eco,die_area_um2,34437.4
solano_tme_1ghz-eco,excepted_endpoints,184
solano_tme_1ghz-eco,exceptions,16
solano_tme_1ghz-eco,hold_slack_ns,0.010533
solano_tme_1ghz-eco,max_delays_ns,1
solano_tme_1ghz-eco,period_ns,1
solano_tme_1ghz-eco,power_mw,33.7086
solano_tme_1ghz-eco,setup_slack_ns,0.042538
solano_tme_1ghz-eco,synth_cells,54274
solano_tme_1ghz-eco,timed_endpoints,37618
solano_tme_1ghz-eco,wire_length_um,483817
solano_tme_1ghz-order,bench_sweep_cycles,2096
solano_tme_1ghz-order,cell_area_um2,8982.15
solano_tme_1ghz-order,core_area_um2,33381.8
solano_tme_1ghz-order,die_area_um2,34437.4
solano_tme_1ghz-order,excepted_endpoints,184
solano_tme_1ghz-order,exceptions,16
solano_tme_1ghz-order,hold_slack_ns,0.010533
solano_tme_1ghz-order,max_delays_ns,1
solano_tme_1ghz-order,period_ns,1
solano_tme_1ghz-order,power_mw,33.7086
solano_tme_1ghz-order,setup_slack_ns,0.042538
solano_tme_1ghz-order,synth_cells,57447
solano_tme_1ghz-order,timed_endpoints,37618
solano_tme_1ghz-order,wire_length_um,483882
