name,figure,value
dhp,bench_row_cycles,76
dhp,cell_area_um2,822390
dhp,core_area_um2,3.88231e+06
dhp,die_area_um2,7.67703e+06
dhp,excepted_endpoints,752
dhp,exceptions,16
dhp,hold_slack_ns,-0.375604
dhp,max_delays_ns,6
dhp,multicycles,3
dhp,period_ns,8.333
dhp,power_mw,79.3036
dhp,setup_slack_ns,-2.09509
dhp,synth_cells,37471
dhp,timed_endpoints,50851
dhp,wire_length_um,3.66946e+06
