# Setup and hold through the spare cells of a metal-only ECO at one corner

proc fail {message} {
    puts "FAIL eco1-paths: $message"
    exit 1
}

foreach name {PATHS_CORNER PATHS_DEF PATHS_SDC PATHS_SPEF PATHS_NETS PATHS_REPORTS TECH_LEF CELL_LEFS SRAM_LEF LIB_SRAM
        BUILD DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner [string toupper $::env(PATHS_CORNER)]
if {$corner ni {SS FF}} {
    fail "PATHS_CORNER is $::env(PATHS_CORNER), not SS or FF"
}
set spef $::env(PATHS_SPEF)
foreach path [list $::env(PATHS_DEF) $::env(PATHS_SDC) $spef $::env(PATHS_NETS)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
# Parasitics of the layout before the ECO would be read without complaint on every net it kept.
if {[file mtime $spef] < [file mtime $::env(PATHS_DEF)]} {
    fail "$spef is older than $::env(PATHS_DEF)"
}
source flow/setup.tcl

# Changed nets, as the ECO stage listed them with their wire length
set listed [dict create]
set channel [open $::env(PATHS_NETS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 0 || [lindex $line 0] eq "net"} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
        fail "cannot read the line of $::env(PATHS_NETS): $line"
    }
    dict set listed [lindex $line 0] [lindex $line 2]
}
close $channel
if {![dict size $listed]} {
    fail "$::env(PATHS_NETS) lists no net"
}

# Layout and the one corner of this session
if {[catch {
    foreach lib [concat $::env(LIB_${corner}_CELLS) $::env(LIB_${corner}_DRIVER) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    read_physical
    read_def $::env(PATHS_DEF)
} message]} {
    fail "reading the layout: $message"
}
set block [ord::get_db_block]

# Parasitics, constraints on the propagated clock, parasitics again, as for the SRAM margins
set ::clock_tree_built 1
if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
}
if {[catch {read_constraints $::env(PATHS_SDC)} message]} {
    fail $message
}
if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
}

# Wire length of every changed net in the layout, against the ECO stage's list
set lengths [dict create]
dict for {name reported} $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in $::env(PATHS_DEF)"
    }
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [micron [[$net getWire] getLength]]}]
    if {abs($length - $reported) > 0.01} {
        fail [format "net %s has %.2f um of wire in the layout and %.2f um in %s" $name $length $reported $::env(PATHS_NETS)]
    }
    dict set lengths $name $length
}

# Spare cells that the ECO put to use drive one of the changed nets. The tie cells of their groups
# drive changed nets too, but have no input and no path.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![llength [lsearch -all -inline -not [lmap iterm [$inst getITerms] { $iterm isInputSignal }] 0]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $lengths [[$iterm getNet] getName]]} {
            lappend spares [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
    }
}
if {![llength $spares]} {
    fail "no spare cell drives a changed net"
}

# Every changed net with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [lmap line [split $annotation \n] { string map {\\ {}} [string trim $line] }]
foreach spare $spares {
    lassign $spare inst pin net
    if {"$inst/$pin" in $unannotated} {
        fail "$net, driven by $inst/$pin, has no parasitics in $spef"
    }
}

# Worst path through some pins: {slack startpoint endpoint {changed nets on the path}}, or
# nothing when no path is timed
proc worst {delay pins} {
    global lengths
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    set changed {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] && [dict exists $lengths [get_full_name $net]] && [get_full_name $net] ni $changed} {
            lappend changed [get_full_name $net]
        }
    }
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $changed
}

proc describe {changed} {
    global lengths
    join [lmap net $changed { format "%s %.2f um" $net [dict get $lengths $net] }] ", "
}

file mkdir $::env(PATHS_REPORTS)
set report [open $::env(PATHS_REPORTS)/eco1_paths_$corner.rpt w]
set failures 0
set key [string tolower $corner]
puts "FIGURE eco1_paths_corner $corner"
puts "FIGURE eco1_paths_parasitics $spef"
puts "FIGURE eco1_spare_cells [llength $spares]"
puts "FIGURE eco1_changed_nets [dict size $lengths]"

# Each spare cell's own worst setup and hold
foreach spare [lsort -index 0 $spares] {
    lassign $spare inst pin net
    set results {}
    foreach delay {max min} {
        set result [worst $delay [get_pins $inst/$pin]]
        if {![llength $result]} {
            puts "FAIL eco1-paths: no [expr {$delay eq "max" ? "setup" : "hold"}] path through $inst/$pin at $corner"
            incr failures
            set result {{} {} {} {}}
        }
        lappend results $result
    }
    lassign $results setup hold
    puts [format "FIGURE eco1_%s_%s setup %s ps, hold %s ps, drives %s (%.2f um)" $key $inst \
        [expr {[lindex $setup 0] eq "" ? "none" : [format %.1f [lindex $setup 0]]}] \
        [expr {[lindex $hold 0] eq "" ? "none" : [format %.1f [lindex $hold 0]]}] $net [dict get $lengths $net]]
}

# The worst of them, with the changed nets on the path
set outputs [get_pins [lmap spare $spares { join [lrange $spare 0 1] / }]]
foreach delay {max min} check {setup hold} {
    set result [worst $delay $outputs]
    if {![llength $result]} {
        puts "FAIL eco1-paths: no $check path through the spare cells at $corner"
        incr failures
        continue
    }
    lassign $result slack start end changed
    puts [format "FIGURE eco1_%s_%s_min_ps %.1f (from %s to %s)" $check $key $slack $start $end]
    puts "FIGURE eco1_${check}_${key}_nets [describe $changed]"
    if {$slack < 0} {
        puts [format "FAIL eco1-paths: %s slack %.1f ps at %s through the spare cells, from %s to %s" \
            $check $slack $corner $start $end]
        incr failures
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -through $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report

# Wire of the changed nets
foreach name [lsort [dict keys $lengths]] {
    puts [format "FIGURE eco1_net_%s_um %.2f" $name [dict get $lengths $name]]
}
lassign [lsort -real -decreasing -stride 2 -index 1 $lengths] longest length
puts [format "FIGURE eco1_net_longest_um %.2f (%s)" $length $longest]

if {$failures} {
    exit 1
}
puts "eco1-paths: setup and hold met through [llength $spares] spare cells at $corner, see $::env(PATHS_REPORTS)/eco1_paths_$corner.rpt"
