name,figure,value
tomintoul,bench_subcarrier_cycles,6
tomintoul,cell_area_um2,4628.83
tomintoul,core_area_um2,27097.8
tomintoul,die_area_um2,29617.2
tomintoul,excepted_endpoints,220
tomintoul,exceptions,8
tomintoul,hold_slack_ns,0.002504
tomintoul,max_delays_ns,3
tomintoul,period_ns,1
tomintoul,power_mw,56.733
tomintoul,setup_slack_ns,0.042435
tomintoul,standard_cell_power_mw,15.9114
tomintoul,synth_cells,24885
tomintoul,timed_endpoints,24471
tomintoul,wire_length_um,212228
