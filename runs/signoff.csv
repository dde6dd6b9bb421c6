name,figure,value
dhp,bench_row_cycles,76
dhp,cell_area_um2,812632
dhp,core_area_um2,3.88231e+06
dhp,die_area_um2,7.67703e+06
dhp,excepted_endpoints,752
dhp,exceptions,15
dhp,hold_slack_ns,0.011017
dhp,max_delays_ns,6
dhp,multicycles,3
dhp,period_ns,8.333
dhp,power_mw,69.7603
dhp,setup_slack_ns,0.214933
dhp,synth_cells,37138
dhp,timed_endpoints,58773
dhp,wire_length_um,3.53713e+06
