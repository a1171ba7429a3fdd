# Timing repair behind the clock tree: setup and hold in functional mode, then hold of the
# shift paths in scan mode, each with its own constraints

source flow/setup.tcl
source flow/scan.tcl
set mode $::env(MODE)
set stages [dict create func {6_1_tree 6_2_repair} shift {6_2_repair 6_cts}]
lassign [dict get $stages $mode] from to
load_stage $from
set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $mode])
check_constrained
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $::settings(setup_margin)
}
# Both corners are loaded, so hold is repaired at FF while setup is watched at SS.
repair_hold
place_detailed
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_scan_enable $::settings(scan_enable_fanout) $::settings(scan_enable_depth)
check_macros
save_stage $to
