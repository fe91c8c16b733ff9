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
