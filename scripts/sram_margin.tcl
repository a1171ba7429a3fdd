# SRAM path slack of the signed-off layout at one corner, run by OpenROAD

proc fail {message} {
    puts "FAIL sram-margin: $message"
    exit 1
}

foreach name {SRAM_CORNER SRAM_DEF SRAM_SDC SRAM_SPEF_SS SRAM_SPEF_FF SRAM_REPORTS TECH_LEF CELL_LEFS SRAM_LEF LIB_SRAM
        BUILD DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner [string toupper $::env(SRAM_CORNER)]
if {$corner ni {SS FF}} {
    fail "SRAM_CORNER is $::env(SRAM_CORNER), not SS or FF"
}
set spef $::env(SRAM_SPEF_$corner)
foreach path [list $::env(SRAM_DEF) $::env(SRAM_SDC) $spef] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
# Parasitics of an older layout would be read without complaint where the nets kept their names.
if {[file mtime $spef] < [file mtime $::env(SRAM_DEF)]} {
    fail "$spef is older than $::env(SRAM_DEF)"
}
source flow/setup.tcl

# Limits
# The margin stands for the slowdown from typical to SS that the SRAM's 10% derate leaves out.
set margin 65.0
# Hold slack kept at the SRAM inputs beyond sign-off, by corner: the SRAM's 50 ps typical hold scaled
# by the cells' slowdown to SS (1.45 at most, 72.5 ps); at FF the scaled hold is below the 50 ps
# that sign-off checks (specification, section Timing budgets).
set hold_margins {SS 23.0 FF 0.0}
set longest_period 1000.0
# Every SRAM master has a typical view only and takes the wider derate.
set widest_derates {cell 0.95 1.05 net 0.95 1.05 sram 0.90 1.10}

# Layout and the one corner of this session
if {[catch {
    foreach lib [concat $::env(LIB_${corner}_CELLS) $::env(LIB_${corner}_DRIVER) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    read_physical
    read_def $::env(SRAM_DEF)
} message]} {
    fail "reading the layout: $message"
}
set block [ord::get_db_block]

# SRAM instances of the level, each in its outline's column with its own master
if {[catch {sram_columns} columns]} {
    fail $columns
}
set masters [lsort -unique [lmap column $columns { dict get $column master }]]

set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_pins >= 64} {
    fail "the clock port drives $clock_pins pins: $::env(SRAM_DEF) has no clock tree"
}

# Parasitics, constraints on the propagated clock, parasitics again
# The SDC asks for clock arrivals before its last loads may be set, and the timer keeps the net
# models of that first pass until the parasitics are read once more.
set ::clock_tree_built 1
if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
}
if {[catch {read_constraints $::env(SRAM_SDC)} message]} {
    fail $message
}
if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
}

# Every driver with a load must be annotated. Unloaded outputs (adder carries, unread SRAM bits)
# are listed too and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
    fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "unannotated driver $name is not in the layout" }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { fail "unannotated driver $name is not in the layout" }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics in $spef, such as [lindex $unannotated 0]"
}

# Clock and derates as the specification sets them
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    fail "$::env(SRAM_SDC) creates no clock clk"
}
set period [get_property $clock period]
if {$period > $longest_period} {
    fail "clk has a period of $period ps, over $longest_period ps"
}
if {![get_property $clock is_propagated]} {
    fail "clk is not propagated"
}

# The timer's own copy of the constraints gives the derates as they stand
set written $::env(SRAM_REPORTS)/sram_margin_$corner.sdc
file mkdir $::env(SRAM_REPORTS)
write_sdc -no_timestamp $written
set derates {}
set channel [open $written]
foreach line [split [read $channel] \n] {
    if {![string match set_timing_derate* $line]} continue
    if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: \[get_lib_cells \{([^\}]*)\}\])?$} $line -> options value cells]} {
        fail "cannot read the derate line: $line"
    }
    set options [split [string trim $options]]
    set side [expr {"-early" in $options ? "early" : "late"}]
    set kinds {cell net}
    foreach option {-cell_delay -net_delay -cell_check} kind {cell net check} {
        if {$option in $options} { set kinds $kind }
    }
    if {$cells ne ""} {
        # A lib cell derate must be an SRAM master's, which is held to the SRAM limits below
        foreach lib_cell $cells {
            set master [lindex [split $lib_cell /] end]
            if {$master ni $masters} {
                fail "a derate names $lib_cell, which is no SRAM master of the level ($masters)"
            }
            if {"cell" in $kinds} { dict set derates $master,$side $value }
        }
        continue
    }
    foreach kind $kinds { dict set derates $kind,$side $value }
}
close $channel
foreach {kind early late} $widest_derates {
    foreach key [expr {$kind eq "sram" ? $masters : [list $kind]}] {
        foreach side {early late} limit [list $early $late] {
            # Without a derate of its own on a side, an SRAM master takes the cells' derate there.
            set source [expr {$kind eq "sram" && ![dict exists $derates $key,$side] ? "cell" : $key}]
            set value [expr {[dict exists $derates $source,$side] ? [dict get $derates $source,$side] : 1.0}]
            if {($side eq "early" && $value > $limit) || ($side eq "late" && $value < $limit)} {
                fail "the $side [expr {$kind eq "sram" ? "cell delay derate of $key" : "$kind delay derate"}] is $value,\
                    narrower than $limit"
            }
            dict set derates $key,$side $value
        }
    }
}

# SRAM instances and their pin groups
set srams {}
set cells {}
set units {}
foreach column [lsort -dictionary -index 1 [lmap column $columns { list [dict get $column inst] [dict get $column name] }]] {
    lassign $column inst name
    dict lappend units [lindex [split $name "./"] 0] $inst
}
dict for {unit insts} $units {
    # Each SRAM is named by its unit and the part of its name that tells it from the others in the unit.
    set names [lmap inst $insts { split [$inst getName] . }]
    set position 1
    while {[llength $names] > 1 && [llength [lsort -unique [lmap parts $names { lindex $parts $position }]]] == 1} {
        incr position
    }
    foreach inst $insts parts $names {
        set label [regsub {^u_} $unit {}]
        if {[llength $insts] > 1} {
            append label _ [regsub -all {^[ug]_|[^A-Za-z0-9]} [lindex $parts $position] {}]
        }
        set cell [get_cells [$inst getName]]
        dict set cells $label $cell
        lappend srams $label [get_full_name $cell]
    }
}
if {[dict size $srams] != [llength $columns]} {
    fail "[dict size $srams] SRAMs named in $::env(SRAM_DEF) for [llength $columns] columns"
}

set pin_groups {addr_in address ce_in enable we_in enable wd_in write_data rd_out read_data}
set inputs {}
set outputs {}
dict for {label name} $srams {
    foreach pin [get_pins -of_objects [dict get $cells $label]] {
        set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {$port eq $::settings(sram_clock_pin)} continue
        if {![dict exists $pin_groups $port]} {
            fail "pin [get_full_name $pin] is in no pin group"
        }
        set group [dict get $pin_groups $port]
        # Unconnected pins, unread outputs and inputs tied to a constant have no path to time
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2
            || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        if {$group eq "read_data"} {
            dict lappend outputs $label $pin
        } else {
            dict lappend inputs [list $label $group] $pin
        }
    }
}

# Worst path to each endpoint, the worst of them, and its start, end and largest stages for the
# cause of a miss: {count slack endpoint lines}, or nothing when no path is timed. The first stage is
# the startpoint's clock to output. A later query of the timer can free the paths, so everything is
# read from them before the startpoint's clock pin.
proc measure {delay option pins} {
    if {![llength $pins]} {
        return {}
    }
    set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set points {}
    foreach point [get_property $path points] {
        lappend points [get_property $point pin] [get_property $point arrival]
    }

    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock == 1"]
    set launch [expr {[llength $clock_pin] ? [get_property [lindex $clock_pin 0] arrival_${delay}_rise] : 0.0}]
    set previous $launch
    set stages {}
    foreach {pin arrival} $points {
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
        lappend stages [list [expr {$arrival - $previous}] "[get_full_name $pin] ($master)"]
        set previous $arrival
    }
    set lines [list [format "from %s, clocked at %.1f ps" [get_full_name $start] $launch] \
        [format "to %s, clocked at %.1f ps, data at %.1f ps" [get_full_name $end] $capture $previous]]
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 3] {
        lappend lines [format "stage %+.1f ps to %s" {*}$stage]
    }
    list [llength $paths] $slack [get_full_name $end] $lines
}

proc report_path {file delay args} {
    with_output_to_variable text {
        report_checks -path_delay $delay {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $file $text
}

proc miss {message lines} {
    puts "FAIL sram-margin: $message"
    foreach line $lines {
        puts "sram-margin:   $line"
    }
    incr ::failures
}

set report [open $::env(SRAM_REPORTS)/sram_margin_$corner.rpt w]
set failures 0
puts "FIGURE sram_corner $corner"
puts "FIGURE sram_parasitics $spef"
puts "FIGURE sram_instances [dict size $srams]"
puts [format "FIGURE sram_clock_period_ps %.1f" $period]
puts [join [concat [list "FIGURE sram_derates cells [dict get $derates cell,early]/[dict get $derates cell,late]" \
    "nets [dict get $derates net,early]/[dict get $derates net,late]"] \
    [lmap master $masters { string cat "$master [dict get $derates $master,early]/[dict get $derates $master,late]" }]] ", "]

# Setup into and out of every SRAM, at the slow corner
if {$corner eq "SS"} {
    puts [format "FIGURE sram_margin_ps %.1f" $margin]
    set worst_in {}
    set worst_out {}
    dict for {label name} $srams {
        foreach group {address enable write_data read_data} {
            if {$group eq "read_data"} {
                set pins [expr {[dict exists $outputs $label] ? [dict get $outputs $label] : {}}]
                set option -through
            } else {
                set pins [expr {[dict exists $inputs [list $label $group]] ? [dict get $inputs [list $label $group]] : {}}]
                set option -to
            }
            set result [measure max $option $pins]
            if {![llength $result]} {
                miss "$name has no timed setup path in its $group group" {}
                continue
            }
            lassign $result count slack endpoint lines
            set what [expr {$option eq "-to" ? "$count of [llength $pins] pins" : "$count endpoints"}]
            puts [format "FIGURE sram_setup_%s_%s_ps %.1f (%s, worst at %s)" $label $group $slack $what $endpoint]
            if {$option eq "-to" && $count < [llength $pins]} {
                miss "[expr {[llength $pins] - $count}] of the $group pins of $name have no setup path" {}
            }
            if {$slack < $margin} {
                miss [format "setup slack %.1f ps on the %s pins of %s, below the %.1f ps margin" $slack $group $name $margin] $lines
            }
            report_path $report max $option $pins
            set worst [expr {$option eq "-to" ? "worst_in" : "worst_out"}]
            if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} {
                set $worst [list $slack $endpoint]
            }
        }
    }
    if {[llength $worst_in]} {
        puts [format "FIGURE sram_setup_in_min_ps %.1f (at %s)" {*}$worst_in]
    }
    if {[llength $worst_out]} {
        puts [format "FIGURE sram_setup_out_min_ps %.1f (at %s)" {*}$worst_out]
    }
}

# Hold on the data, address, write-enable and chip-enable inputs of every SRAM, at both corners,
# beyond sign-off by the corner's hold margin
set hold_margin [dict get $hold_margins $corner]
puts [format "FIGURE sram_hold_margin_%s_ps %.1f" [string tolower $corner] $hold_margin]
set worst_hold {}
set key [string tolower $corner]
dict for {label name} $srams {
    set pins {}
    dict for {input list} $inputs {
        if {[lindex $input 0] eq $label} { lappend pins {*}$list }
    }
    set result [measure min -to $pins]
    if {![llength $result]} {
        miss "$name has no timed hold path into its inputs" {}
        continue
    }
    lassign $result count slack endpoint lines
    puts [format "FIGURE sram_hold_%s_%s_ps %.1f (%d of %d pins, worst at %s)" $key $label $slack $count [llength $pins] $endpoint]
    if {$count < [llength $pins]} {
        miss "[expr {[llength $pins] - $count}] input pins of $name have no hold path" {}
    }
    if {$slack < $hold_margin} {
        miss [format "hold slack %.1f ps at %s on the inputs of %s, below the %.1f ps hold margin" \
            $slack $corner $name $hold_margin] $lines
    }
    report_path $report min -to $pins
    if {![llength $worst_hold] || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $endpoint]
    }
}
if {[llength $worst_hold]} {
    puts [format "FIGURE sram_hold_in_%s_min_ps %.1f (at %s)" $key {*}$worst_hold]
}
close $report

if {$failures} {
    exit 1
}
puts "sram-margin: SRAM paths met at $corner[expr {$corner eq "SS" ? ", setup above the $margin ps margin" : ""}],\
 hold above the $hold_margin ps margin, see $::env(SRAM_REPORTS)/sram_margin_$corner.rpt"
