# Global route, with repair on its wire estimates

source flow/setup.tcl
source flow/scan.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
file mkdir $::build/reports

set_global_routing_layer_adjustment $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    $::settings(routing_adjustment)
# The router itself stops only where no track is left, so any edge over the adjusted capacity
# stops the stage here.
global_route -congestion_report_file $::build/reports/7_1_congestion.rpt -verbose
check_overflow
report_layer_over_macros M6 $::build/reports/7_1_m6_over_srams.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::settings(setup_margin)
repair_hold
place_detailed
check_placement -verbose
global_route -end_incremental
check_overflow

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_scan_enable $::settings(scan_enable_fanout) $::settings(scan_enable_depth)
save_stage 7_1_groute
