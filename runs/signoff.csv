name,figure,value
tomintoul,bench_subcarrier_cycles,6
tomintoul,cell_area_um2,4898.12
tomintoul,core_area_um2,27097.8
tomintoul,die_area_um2,29617.2
tomintoul,excepted_endpoints,214
tomintoul,exceptions,8
tomintoul,hold_slack_ns,0.009194
tomintoul,max_delays_ns,3
tomintoul,period_ns,1
tomintoul,power_mw,59.9548
tomintoul,setup_slack_ns,0.036912
tomintoul,synth_cells,25463
tomintoul,timed_endpoints,24373
tomintoul,wire_length_um,215933
