# Synthesis of tomintoul with gatesyn; settings come from the Makefile by environment

set top $::env(TOP)
set out $::env(SYNTH_OUT)
file mkdir [file dirname $out]
set_thread_count $::env(THREADS)

# Libraries
# The slow corner sets the time unit (ps), so it goes first and the SRAM views last, each
# master's on its own in the level's order.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_SS_CELLS)
read_liberty -dont_use *_ASAP7_75t_R $::env(LIB_SS_DRIVER)
if {[llength $::env(LIB_SRAM)] == 0} {
    error "LIB_SRAM names no SRAM view"
}
foreach lib $::env(LIB_SRAM) {
    read_liberty $lib
}

# Registers as written
# Sign-off pairs registers by name with the RTL, so none may be joined or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend rtl_options -parameter LANES=$::env(LANES)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Unit counts keep each tmd_ module apart; the netlist for layout is flat
# The reset synchronizer stays apart in both, so that its test_mode multiplexer remains one cell
# that case analysis can cut, rather than being merged into the reset logic of every register.
set per_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$per_unit} {
    set_keep_hierarchy -ports tmd_*
} else {
    set_keep_hierarchy -ports tmd_reset_sync
}
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

if {$per_unit} {
    synthesize
} else {
    synthesize -stages [file dirname $out]/stages
}

# Reports
set report_dir [file dirname $out]
report_design_area
if {$per_unit} {
    write_netlist $out
    stat
} else {
    write_netlist -flat $out
    report_cell_usage -flat
    report_checks -path_count 20 -digits 1
    report_wns -digits 1
    report_tns -digits 1
}
