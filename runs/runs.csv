run,stage,lanes,cells,scan_flops,cell_area_um2,utilization,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,slvt_share,note
first-placement,placed,4,26558,5526,4405.1,0.525,17.0,0.0,-13.2,,,0.122,ideal clock at SS; hold at FF before the tree and before hold repair
