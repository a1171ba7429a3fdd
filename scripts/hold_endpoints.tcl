# Fast-corner hold slack of every endpoint of one layout, on its extraction or on placement estimates

source flow/setup.tcl
set mode $::env(MODE)
read_timing_libraries
read_physical
read_def $::env(CAUSES_DEF)
set_wire_values
set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    -clock $::settings(min_clock_layer)-$::settings(max_signal_layer)
set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $mode])
if {[info exists ::env(CAUSES_SPEF)] && $::env(CAUSES_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(CAUSES_SPEF)
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set ends [find_timing_paths -path_delay min -corner ff -group_path_count 10000000 -endpoint_path_count 1]
set out [open $::env(CAUSES_OUT) w]
puts $out "endpoint\tslack_ps\tstartpoint"
foreach end $ends {
    puts $out [format "%s\t%.2f\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
        [get_full_name [[lindex [$end points] 0] pin]]]
}
close $out
puts "hold_endpoints: [llength $ends] endpoints in mode $mode on $parasitics parasitics"
