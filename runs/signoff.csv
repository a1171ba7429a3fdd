name,figure,value
tomintoul,bench_subcarrier_cycles,6
tomintoul,cell_area_um2,4632.05
tomintoul,core_area_um2,27097.8
tomintoul,die_area_um2,29617.2
tomintoul,excepted_endpoints,220
tomintoul,exceptions,8
tomintoul,hold_slack_ns,0.003611
tomintoul,max_delays_ns,3
tomintoul,period_ns,0.909
tomintoul,power_mw,60.3974
tomintoul,setup_slack_ns,0.030988
tomintoul,standard_cell_power_mw,17.7065
tomintoul,synth_cells,25557
tomintoul,timed_endpoints,24471
tomintoul,wire_length_um,211780
tomintoul_2x1,bench_subcarrier_cycles,6
tomintoul_2x1,cell_area_um2,4623.1
tomintoul_2x1,core_area_um2,27360.9
tomintoul_2x1,die_area_um2,29419.4
tomintoul_2x1,excepted_endpoints,220
tomintoul_2x1,exceptions,8
tomintoul_2x1,hold_slack_ns,0.003387
tomintoul_2x1,max_delays_ns,3
tomintoul_2x1,period_ns,0.909
tomintoul_2x1,power_mw,60.4467
tomintoul_2x1,setup_slack_ns,0.030221
tomintoul_2x1,standard_cell_power_mw,17.7325
tomintoul_2x1,synth_cells,25557
tomintoul_2x1,timed_endpoints,24471
tomintoul_2x1,wire_length_um,217455
tomintoul_w256,bench_subcarrier_cycles,6
tomintoul_w256,cell_area_um2,4697.34
tomintoul_w256,core_area_um2,27097.8
tomintoul_w256,die_area_um2,29617.2
tomintoul_w256,excepted_endpoints,220
tomintoul_w256,exceptions,8
tomintoul_w256,hold_slack_ns,0.004938
tomintoul_w256,max_delays_ns,3
tomintoul_w256,period_ns,0.909
tomintoul_w256,power_mw,51.1708
tomintoul_w256,setup_slack_ns,0.024417
tomintoul_w256,standard_cell_power_mw,17.7536
tomintoul_w256,synth_cells,25904
tomintoul_w256,timed_endpoints,24919
tomintoul_w256,wire_length_um,209469
