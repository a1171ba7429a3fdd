# The block's own timing of the arcs that the views check compares, one mode and corner a session

proc fail {message} {
    puts "FAIL view-arcs: $message"
    exit 1
}

foreach name {ARCS_MODE ARCS_CORNER ARCS_SDC ARCS_SPEF ARCS_OUT ARCS_INPUTS ARCS_OUTPUTS ARCS_CLOCK_SLEW
        ARCS_DATA_SLEW ARCS_LOAD LIB_SRAM BUILD DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(ARCS_MODE)
set corner [string toupper $::env(ARCS_CORNER)]
if {$corner ni {SS FF}} {
    fail "ARCS_CORNER is $::env(ARCS_CORNER), not SS or FF"
}
foreach path [list $::env(BUILD)/final.odb $::env(ARCS_SDC) $::env(ARCS_SPEF)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
source flow/setup.tcl

# Only this corner's libraries, as for the view
if {[catch {
    foreach lib [concat $::env(LIB_${corner}_CELLS) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    read_db $::build/final.odb
    read_spef $::env(ARCS_SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(ARCS_SDC)
} message]} {
    fail "reading the block: $message"
}
set clock [get_clocks clk]
set period [get_property $clock period]

# Conditions of the compared table points
# The timer keeps the net models of its first pass until the parasitics are read again, so the
# slews and loads are set first and the SPEF is read once more after them.
set inputs [get_ports $::env(ARCS_INPUTS)]
set outputs [get_ports $::env(ARCS_OUTPUTS)]
if {[llength $inputs] != [llength $::env(ARCS_INPUTS)] || [llength $outputs] != [llength $::env(ARCS_OUTPUTS)]} {
    fail "some of the ports $::env(ARCS_INPUTS) $::env(ARCS_OUTPUTS) are missing"
}
set_input_transition $::env(ARCS_CLOCK_SLEW) [get_ports clk]
set_input_transition $::env(ARCS_DATA_SLEW) $inputs

# The view's load index is the whole capacitance of the output's net, its own wire included, so
# the pin load is the index less that wire.
foreach port $outputs {
    sta::redirect_string_begin
    report_net -digits 4 [get_nets -of_objects $port]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> wire]} {
        fail "no wire capacitance of [get_full_name $port] in: $text"
    }
    set_load -pin_load [expr {$::env(ARCS_LOAD) - $wire}] $port
}
read_spef $::env(ARCS_SPEF)

set out [open $::env(ARCS_OUT) w]
proc record {kind port edge value} {
    if {![string is double -strict $value]} {
        fail "$kind of $port ($edge) is '$value'"
    }
    puts $::out [join [list $::mode $::corner $kind $port $edge [format %.3f $value]] \t]
}

# Minimum period, with the constraints' uncertainty and derates as the view takes them
sta::redirect_string_begin
report_clock_min_period -clocks clk
set text [sta::redirect_string_end]
if {![regexp {period_min = ([-0-9.]+)} $text -> minimum]} {
    fail "no minimum period in: $text"
}
record minimum_period clk rise $minimum

# Input setup and hold, with no uncertainty, from an input delay of zero
set_clock_uncertainty 0 $clock
foreach port $inputs {
    set name [get_full_name $port]
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        set setup [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
        set hold [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
        if {$setup eq "" || $hold eq ""} {
            fail "no $edge path from $name"
        }
        record setup $name $edge [expr {$period - [get_property $setup slack]}]
        record hold $name $edge [expr {-[get_property $hold slack]}]
    }
}

# Clock to output without derates, which the top applies to the block's arcs as to any cell's
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set late [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
        set early [lindex [find_timing_paths -${edge}_to $port -path_delay min] 0]
        if {$late eq "" || $early eq ""} {
            fail "no $edge path to $name"
        }
        record clock_to_output_late $name $edge [get_property $late arrival]
        record clock_to_output_early $name $edge [get_property $early arrival]
    }
}
close $out
puts "view-arcs: $mode $corner written to $::env(ARCS_OUT)"
