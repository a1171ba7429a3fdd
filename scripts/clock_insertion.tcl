# Clock insertion delay from the clk pin to the registers and the SRAM clock pins of the signed-off
# layout, at one corner a session, on sign-off's extraction with the propagated clock. Each sink's
# figure is the rising arrival midway between its early and late values, so the derates cancel.
# Clock gates are not sinks, and the spare flops, whose clock pins are tied low, are left out.

proc fail {message} {
    puts "FAIL clock-insertion: $message"
    exit 1
}

foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_OUT TECH_LEF CELL_LEFS SRAM_LEF LIB_SRAM
        BUILD DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner [string toupper $::env(CLOCK_CORNER)]
if {$corner ni {SS FF}} {
    fail "CLOCK_CORNER is $::env(CLOCK_CORNER), not SS or FF"
}
foreach path [list $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
if {[file mtime $::env(CLOCK_SPEF)] < [file mtime $::env(CLOCK_DEF)]} {
    fail "$::env(CLOCK_SPEF) is older than $::env(CLOCK_DEF)"
}
source flow/setup.tcl

if {[catch {
    foreach lib [concat $::env(LIB_${corner}_CELLS) $::env(LIB_${corner}_DRIVER) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    read_physical
    read_def $::env(CLOCK_DEF)
} message]} {
    fail "reading the layout: $message"
}
set block [ord::get_db_block]
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_pins >= 64} {
    fail "the clock port drives $clock_pins pins: $::env(CLOCK_DEF) has no clock tree"
}

# The SDC asks for clock arrivals before its last loads may be set, so the parasitics are read
# again after it, as in the SRAM margin script.
set ::clock_tree_built 1
if {[catch {
    read_spef $::env(CLOCK_SPEF)
    read_constraints $::env(CLOCK_SDC)
    read_spef $::env(CLOCK_SPEF)
} message]} {
    fail $message
}

# Sinks by class: the registers by their masters, and the clock pin of every SRAM in the outline's
# columns, whatever its master
if {[catch {sram_columns} columns]} {
    fail $columns
}
set sinks [dict create registers {} sram {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict lappend sinks registers "$name/CLK"
    }
}
foreach column $columns {
    dict lappend sinks sram "[[dict get $column inst] getName]/$::settings(sram_clock_pin)"
}
if {[llength [dict get $sinks registers]] == 0 || [llength [dict get $sinks sram]] == 0} {
    fail "no register or no SRAM clock pin found"
}

file mkdir $::env(CLOCK_OUT)
set table [open $::env(CLOCK_OUT)/insertion_[string tolower $corner].tsv w]
puts $table "class\tpin\tearly_ps\tlate_ps\tinsertion_ps"
dict for {class pins} $sinks {
    set values {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "pin $name is not in the timing graph"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
                || $early < 0 || $late < $early || $late > 1000} {
            fail "pin $name has no clock arrival (early '$early', late '$late')"
        }
        set value [expr {($early + $late) / 2.0}]
        lappend values $value
        puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f" $class $name $early $late $value]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FIGURE clock_insertion_%s_%s count %d min %.1f mean %.1f max %.1f" \
        $class [string tolower $corner] [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}
close $table
puts "clock-insertion: $corner done, see $::env(CLOCK_OUT)"
