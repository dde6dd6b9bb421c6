name,figure,value
dhp,bench_row_cycles,76
dhp,cell_area_um2,825004
dhp,core_area_um2,3.88231e+06
dhp,die_area_um2,7.67703e+06
dhp,excepted_endpoints,752
dhp,exceptions,15
dhp,hold_slack_ns,0.02817
dhp,max_delays_ns,6
dhp,multicycles,3
dhp,period_ns,8.333
dhp,power_mw,79.6739
dhp,setup_slack_ns,0.17049
dhp,synth_cells,37215
dhp,timed_endpoints,58737
dhp,wire_length_um,3.42246e+06
