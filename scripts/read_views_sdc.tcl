# Each mode's hand-off constraints read at one corner, with only that corner's libraries loaded

proc fail {message} {
    puts "FAIL views-sdc: $message"
    exit 1
}

foreach name {SDC_READ_MODE SDC_READ_CORNER SDC_READ_SDC SDC_READ_NETLIST SDC_READ_SPEF LIB_SRAM DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner [string toupper $::env(SDC_READ_CORNER)]
if {$corner ni {SS FF}} {
    fail "SDC_READ_CORNER is $::env(SDC_READ_CORNER), not SS or FF"
}
foreach path [list $::env(SDC_READ_SDC) $::env(SDC_READ_NETLIST) $::env(SDC_READ_SPEF)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
set_thread_count $::env(THREADS)

# The corner's cell and driver libraries and the SRAM model, the netlist and parasitics of the hand-off
if {[catch {
    foreach lib [concat $::env(LIB_${corner}_CELLS) $::env(LIB_${corner}_DRIVER) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    read_verilog $::env(SDC_READ_NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SDC_READ_SPEF)
} message]} {
    fail "reading the hand-off views: $message"
}

# Every message between the two markers is a name that the reader could not resolve
puts "views-sdc: reading $::env(SDC_READ_SDC)"
if {[catch {read_sdc $::env(SDC_READ_SDC)} message]} {
    puts "views-sdc: read_sdc stopped: $message"
}
puts "views-sdc: read $::env(SDC_READ_MODE) at $corner"

puts "views-sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
