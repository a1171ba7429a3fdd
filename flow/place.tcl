# Global placement, scan stitching, repair at the slow corner and detailed placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 4_scan
check_macros
read_constraints $::env(SDC_FUNC)

# First placement
global_placement -density $::settings(placement_density) -timing_driven
stitch_scan_chains $::settings(scan_chains)
buffer_scan_enable $::settings(scan_enable_leaf_buffer) $::settings(scan_enable_buffer) \
    $::settings(scan_enable_fanout)

# Port buffers
# buffer_ports leaves out inputs under case analysis: scan_en has its tree, and test_mode gets
# its buffer here.
buffer_ports -inputs -outputs -buffer_cell $::settings(port_buffer)
insert_buffer -net test_mode -buffer_cell $::settings(port_buffer) -buffer_name test_mode_buffer \
    -net_name test_mode_buffered

source flow/spares.tcl
global_connect
save_stage 5_1_global

# Every endpoint, the new scan paths included, must be timed
check_constrained

# Repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -setup_margin 0
place_detailed
check_placement -verbose
check_scan_enable $::settings(scan_enable_fanout) $::settings(scan_enable_depth)
check_macros
check_supply

save_stage 5_place
write_verilog -remove_cells [list $::settings(tap_master)] $::build/5_place.v
