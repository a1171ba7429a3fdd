name,figure,value
tomintoul,bench_subcarrier_cycles,6
tomintoul,cell_area_um2,4933.87
tomintoul,core_area_um2,27097.8
tomintoul,die_area_um2,29617.2
tomintoul,excepted_endpoints,220
tomintoul,exceptions,8
tomintoul,hold_slack_ns,0.008606
tomintoul,max_delays_ns,3
tomintoul,period_ns,1
tomintoul,power_mw,60.0162
tomintoul,setup_slack_ns,0.038487
tomintoul,synth_cells,25398
tomintoul,timed_endpoints,24441
tomintoul,wire_length_um,213539
tomintoul-eco1,bench_subcarrier_cycles,6
tomintoul-eco1,cell_area_um2,4933.87
tomintoul-eco1,core_area_um2,27097.8
tomintoul-eco1,die_area_um2,29617.2
tomintoul-eco1,excepted_endpoints,220
tomintoul-eco1,exceptions,8
tomintoul-eco1,hold_slack_ns,0.008606
tomintoul-eco1,max_delays_ns,3
tomintoul-eco1,period_ns,1
tomintoul-eco1,power_mw,60.0209
tomintoul-eco1,setup_slack_ns,0.038485
tomintoul-eco1,synth_cells,25515
tomintoul-eco1,timed_endpoints,24441
tomintoul-eco1,wire_length_um,214413
