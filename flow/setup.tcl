# Common set-up for every layout stage: settings, libraries, constraints and saving

source flow/settings.tcl

set ::build $::env(BUILD)
set ::design $::env(DESIGN)
set_thread_count $::env(THREADS)

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
}

# Both corners are loaded so that repairs see slow setup and fast hold together
proc read_timing_libraries {} {
    define_corners ss ff
    foreach lib [concat $::env(LIB_SS_CELLS) $::env(LIB_SS_DRIVER) $::env(LIB_SRAM)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(LIB_FF_CELLS) $::env(LIB_FF_DRIVER) $::env(LIB_SRAM)] {
        read_liberty -corner ff $lib
    }
    set_dont_use $::env(DONT_USE)
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit's values stop at M7; M8 and M9 carry only supply straps.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Queries in the constraints that find nothing are errors, not warnings
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "reading $sdc: $message"
    }
}

proc load_stage {name} {
    read_timing_libraries
    read_db $::build/$name.odb
    set_wire_values
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Every endpoint must be timed
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "timing set-up is not clean"
    }
}

# SRAM instances of one master, grouped by the unit that holds them: {unit {inst ..} ..}
proc find_macros {master} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend named [list [$inst getName] $inst]
    }
    set groups {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lassign $pair name inst
        dict lappend groups [lindex [split $name "./"] 0] $inst
    }
    return $groups
}

proc micron {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {micron} {
    expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macros must be fixed, inside the core and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other xMin yMin xMax yMax} $boxes {
            if {[$box xMin] < $xMax && [$box xMax] > $xMin && [$box yMin] < $yMax && [$box yMax] > $yMin} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "check_macros: [expr {[llength $boxes] / 5}] macros fixed inside the core without overlap"
}
