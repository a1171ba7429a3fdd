# ECO on the routed block for the last hold, setup and slew misses, then the final files

source flow/setup.tcl
source flow/scan.tcl
load_stage 7_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Misses are judged on the routed report's extraction, read back, because an extraction in this
# session would drop the router's patches from what is written. Hold counts as missed below the
# repair margin, which routing erodes by up to 8 ps and which sign-off needs.
foreach corner {ss ff} {
    read_spef -corner $corner $::build/7_route.spef
}
set setup [worst_slack -max]
set hold [worst_slack -min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or load misses" $setup $hold $limit_misses]

if {$setup < 0 || $hold < $::settings(hold_margin) || $limit_misses} {
    remove_fillers
    global_route -start_incremental
    repair_design
    if {$setup < 0} {
        repair_timing -setup -setup_margin $::settings(setup_margin)
    }
    repair_hold
    place_detailed
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::settings(min_signal_layer) -top_routing_layer $::settings(max_signal_layer) \
        -output_drc $::build/reports/final_drc.rpt -verbose 1
    filler_placement $::settings(filler_masters)
    global_connect
} else {
    file copy -force $::build/reports/7_route_drc.rpt $::build/reports/final_drc.rpt
}

check_placement -verbose
check_scan_enable $::settings(scan_enable_fanout) $::settings(scan_enable_depth)
check_macros
check_supply
save_stage final
write_verilog -remove_cells [list $::settings(tap_master) {*}$::settings(filler_masters)] $::build/final.v
