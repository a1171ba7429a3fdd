# Detailed route and fill

source flow/setup.tcl
source flow/scan.tcl
load_stage 7_1_groute
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
file mkdir $::build/reports

# Signals stay at M7 and below; the grid above is fixed metal.
detailed_route -bottom_routing_layer $::settings(min_signal_layer) -top_routing_layer $::settings(max_signal_layer) \
    -output_drc $::build/reports/7_route_drc.rpt -verbose 1

# Fill
filler_placement $::settings(filler_masters)
global_connect
check_placement -verbose
check_supply

save_stage 7_route
