name,figure,value
dhp,bench_row_cycles,76
dhp,cell_area_um2,775335
dhp,core_area_um2,3.88231e+06
dhp,die_area_um2,7.67703e+06
dhp,excepted_endpoints,700
dhp,exceptions,15
dhp,hold_slack_ns,0.057879
dhp,max_delays_ns,6
dhp,multicycles,3
dhp,period_ns,8.333
dhp,power_mw,50.3462
dhp,setup_slack_ns,0.256549
dhp,synth_cells,24135
dhp,timed_endpoints,61273
dhp,wire_length_um,3.19652e+06
