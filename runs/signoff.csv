name,figure,value
dhp,bench_row_cycles,76
dhp,cell_area_um2,782384
dhp,core_area_um2,3.88231e+06
dhp,die_area_um2,7.67703e+06
dhp,excepted_endpoints,704
dhp,exceptions,15
dhp,hold_slack_ns,0.092692
dhp,max_delays_ns,6
dhp,multicycles,3
dhp,period_ns,8.333
dhp,power_mw,50.8215
dhp,setup_slack_ns,0.27456
dhp,synth_cells,24247
dhp,timed_endpoints,61828
dhp,wire_length_um,3.22498e+06
dhp_eco,bench_row_cycles,76
dhp_eco,cell_area_um2,786856
dhp_eco,core_area_um2,3.88231e+06
dhp_eco,die_area_um2,7.67703e+06
dhp_eco,excepted_endpoints,700
dhp_eco,exceptions,15
dhp_eco,hold_slack_ns,0.020447
dhp_eco,max_delays_ns,6
dhp_eco,multicycles,3
dhp_eco,period_ns,8.333
dhp_eco,power_mw,50.7148
dhp_eco,setup_slack_ns,0.039239
dhp_eco,synth_cells,24056
dhp_eco,timed_endpoints,61480
dhp_eco,wire_length_um,3.32187e+06
