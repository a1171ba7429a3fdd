# Global placement, scan stitching, repair at the slow corner and detailed placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 4_scan
check_macros
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer)

# First placement
global_placement -density $::settings(placement_density) -timing_driven
stitch_scan_chains $::settings(scan_chains)
global_connect
save_stage 5_1_global

# Every endpoint, the new scan paths included, must be timed
check_constrained

# Repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_macros
check_supply

save_stage 5_place
write_verilog -remove_cells [list $::settings(tap_master)] $::build/5_place.v
