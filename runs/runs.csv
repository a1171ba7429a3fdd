run,stage,lanes,cells,scan_flops,cell_area_um2,utilization,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,slvt_share,note
first-placement,placed,4,26558,5526,4405.1,0.525,17.0,0.0,-13.2,,,0.122,ideal clock at SS; hold at FF before the tree and before hold repair
pins-packed,placed,4,26905,5536,4444.3,0.525,57.5,0.0,-13.1,,,0.125,edge units in; pins packed by the pin placer before placement; same netlist as pins-spread
pins-spread,placed,4,26946,5536,4455.5,0.526,49.1,0.0,-13.2,,,0.073,pins spread evenly over their regions; SRAM straps inside the pin span; ideal clock at SS
