# Fast-corner hold paths through each hold-repair chain, timed on a layout from before the repair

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
estimate_parasitics -placement

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc find_pin {name} {
    if {[string first / $name] < 0} {
        return [get_ports -quiet $name]
    }
    return [get_pins -quiet $name]
}

# Clock buffers and gates from a register's clock pin back to the clock port, sink first
proc clock_branch {pin} {
    if {[info exists ::branches($pin)]} {
        return $::branches($pin)
    }
    set branch {}
    set current $pin
    while {1} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        lappend branch [list [get_full_name $inst] [get_property $inst ref_name] [get_full_name $net]]
        set current ""
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} {
                set current $input
            }
        }
        if {$current eq ""} break
    }
    set ::branches($pin) $branch
    return $branch
}

proc register_clock {inst} {
    set pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {$pin eq ""} {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
    }
    return $pin
}

proc gates_of {branch} {
    set gates {}
    foreach stage $branch {
        if {[string match ICG* [lindex $stage 1]]} {
            lappend gates [lindex $stage 0]
        }
    }
    return [expr {[llength $gates] ? [join $gates ,] : "-"}]
}

# Deepest buffer of the tree that both branches share
proc shared_stage {launch capture} {
    set names [lmap stage $capture { lindex $stage 0 }]
    foreach stage $launch {
        if {[lindex $stage 0] in $names} {
            return [lindex $stage 0]
        }
    }
    return -
}

# One row for the worst path of the given options
proc time_path {out class first_cell count options} {
    set ends [find_timing_paths -path_delay min -corner ff {*}$options]
    if {![llength $ends]} {
        return 0
    }
    set end [lindex $ends 0]
    set start_pin [[lindex [$end points] 0] pin]
    if {[get_ports -quiet [get_full_name $start_pin]] ne ""} {
        set launch [[lindex [$end points] 0] arrival]
        set launch_clock ""
    } else {
        set launch_clock [register_clock [get_cells -of_objects $start_pin]]
        # The pin's early arrival is the fast corner's, as the slow corner's is later.
        set launch [expr {[get_property $launch_clock arrival_min_rise] * 1e-12}]
    }
    set capture [$end target_clk_delay]
    set crpr [$end check_crpr]
    set hold [$end margin]
    set uncertainty [expr {[$end data_required_time] - $capture - $crpr - $hold}]
    set end_pin [$end pin]
    set capture_clock [register_clock [get_cells -of_objects $end_pin]]
    set capture_early [expr {[get_property $capture_clock arrival_min_rise] * 1e-12}]
    set capture_branch [clock_branch $capture_clock]
    if {$launch_clock eq ""} {
        set launch_branch {}
        set launch_net port
    } else {
        set launch_branch [clock_branch $launch_clock]
        set launch_net [get_full_name [get_nets -of_objects $launch_clock]]
    }
    puts $out [join [list $class $first_cell $count [get_full_name $start_pin] [get_full_name $end_pin] \
        [ps [$end slack]] [ps $launch] [ps $capture] [ps [expr {$capture_early - $launch}]] \
        [ps [expr {$capture - $capture_early + $crpr}]] [ps $crpr] [ps $hold] [ps $uncertainty] \
        [ps [expr {[$end data_arrival_time] - $launch}]] $launch_net \
        [get_full_name [get_nets -of_objects $capture_clock]] [gates_of $launch_branch] [gates_of $capture_branch] \
        [shared_stage $launch_branch $capture_branch]] \t]
    return 1
}

set columns {class first_cell chain_cells startpoint endpoint slack_ps launch_clock_ps capture_clock_ps skew_ps
    derate_ps crpr_ps hold_time_ps uncertainty_ps data_ps launch_net capture_net launch_gate capture_gate shared_stage}

# Chains of the hold repair, each from its driver through its first load
set out [open $::env(CAUSES_OUT) w]
puts $out [join $columns \t]
set chains [open $::env(CAUSES_CHAINS)]
gets $chains
set missing 0
set timed 0
while {[gets $chains line] >= 0} {
    lassign [split $line \t] class first_cell count driver loads
    set options {}
    set driver_pin [find_pin $driver]
    if {$driver_pin ne ""} {
        lappend options -through $driver_pin
    }
    set load_pin [find_pin [lindex $loads 0]]
    if {$load_pin eq ""} {
        incr missing
        continue
    }
    lappend options [expr {$class in {scan data sram port} ? "-to" : "-through"}] $load_pin
    if {[time_path $out $class $first_cell $count $options]} {
        incr timed
    } else {
        incr missing
    }
}
close $chains
close $out
puts "hold_paths: $timed chains timed, $missing not found in $::env(CAUSES_DEF)"

# Every scan link, padded or not
if {[info exists ::env(CAUSES_LINKS_OUT)]} {
    set out [open $::env(CAUSES_LINKS_OUT) w]
    puts $out [join $columns \t]
    set links 0
    foreach pin [get_pins -hierarchical */SI] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        incr links [time_path $out link - 0 [list -to $pin]]
    }
    close $out
    puts "hold_paths: $links scan links timed"
}
