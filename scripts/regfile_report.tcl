# Register file area and read-path slack of a placed or routed tomintoul, run by OpenROAD.
# Every failed item prints a FAIL line and the run exits 1.

proc fail {message} {
    puts "FAIL regfile-report: $message"
    exit 1
}

foreach name {REGFILE_DEF REGFILE_SDC REGFILE_MODULE RTL_FILES TECH_LEF CELL_LEFS SRAM_LEF BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(REGFILE_DEF) $::env(REGFILE_SDC) $::env(RTL_FILES)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
source flow/setup.tcl

# Instance of the register file, from the RTL
set instances {}
foreach path $::env(RTL_FILES) {
    set text [read [open $path]]
    foreach {match name} [regexp -all -inline "\\m$::env(REGFILE_MODULE)\\s+(?:#\\s*\\(.*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
        lappend instances $name
    }
}
if {[llength $instances] != 1} {
    fail "the RTL instantiates $::env(REGFILE_MODULE) [llength $instances] times"
}
set prefix "[lindex $instances 0]."

# Layout and timing views
# The flow's library procedure also sets dont-use cells, which OpenROAD refuses before a design is linked.
if {[catch {
    define_corners ss ff
    foreach lib [concat $::env(LIB_SS_CELLS) $::env(LIB_SS_DRIVER) $::env(LIB_SRAM)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(LIB_FF_CELLS) $::env(LIB_FF_DRIVER) $::env(LIB_SRAM)] {
        read_liberty -corner ff $lib
    }
    read_physical
    read_def $::env(REGFILE_DEF)
    set_wire_values
} message]} {
    fail "reading the layout: $message"
}
set block [ord::get_db_block]

# The tree is built when the clock port no longer drives the registers itself
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 64}]

# Exceptions are recorded as they are read. The timer reads the command line of every frame as a
# list, so the original is called with one.
set ::exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        uplevel 1 [linsert $args 0 ::recorded_COMMAND]
    }]
}
if {[catch {read_constraints $::env(REGFILE_SDC)} message]} {
    fail $message
}
if {[info exists ::env(REGFILE_SPEF)] && $::env(REGFILE_SPEF) ne ""} {
    if {[catch {read_spef $::env(REGFILE_SPEF)} message]} {
        fail "reading $::env(REGFILE_SPEF): $message"
    }
    set parasitics "from [file tail $::env(REGFILE_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Cells of the register file
# Only registers and clock gates keep their names in the flat netlist. Read multiplexers are the
# cells fed by the register file whose other inputs come only from the read selects, which are
# the sources behind the first cells after the flops. Write logic is what feeds the register
# file alone.
set named {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match "$prefix*" [$inst getName]]} continue
    dict set named $inst 1
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    fail "no flops named $prefix* in $::env(REGFILE_DEF)"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential]}
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc signal_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Registers and ports behind a net, through logic
proc sources {net} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
        return [lmap bterm [$net getBTerms] { $bterm getName }]
    }
    if {![is_logic $inst]} {
        return [list [$inst getName]]
    }
    set found {}
    foreach input [signal_inputs $inst] { lappend found {*}[sources $input] }
    return [lsort -unique $found]
}

# A net is inside when only register file flops and read selects lie behind it
proc inside {net} {
    if {[dict exists $::inside $net]} { return [dict get $::inside $net] }
    set inst [driver $net]
    if {$inst eq "NULL"} {
        set result [expr {[llength [$net getBTerms]] > 0}]
        foreach bterm [$net getBTerms] {
            if {![dict exists $::selects [$bterm getName]]} { set result 0 }
        }
    } elseif {![is_logic $inst]} {
        set name [$inst getName]
        set result [expr {[string match "$::prefix*" $name] || [dict exists $::selects $name]}]
    } else {
        set result 1
        foreach input [signal_inputs $inst] {
            if {![inside $input]} { set result 0; break }
        }
    }
    dict set ::inside $net $result
    return $result
}

proc logic_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_logic [$iterm getInst]]} { lappend sinks [$iterm getInst] }
    }
    return $sinks
}

# Buffers and inverters on the flop outputs are passed, and the first cells with more inputs give
# the selects.
set ::selects {}
set read {}
set queue {}
foreach flop $flops {
    foreach net [signal_outputs $flop] { lappend queue {*}[logic_sinks $net] }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $read $inst]} continue
    dict set read $inst 1
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
        foreach net [signal_outputs $inst] { lappend queue {*}[logic_sinks $net] }
        continue
    }
    foreach input $inputs {
        foreach source [sources $input] {
            if {![string match "$prefix*" $source]} { dict set ::selects $source 1 }
        }
    }
}

set ::inside {}
set queue [dict keys $read]
set read {}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $read $inst]} continue
    set outputs [signal_outputs $inst]
    if {![llength $outputs] || ![inside [lindex $outputs 0]]} continue
    dict set read $inst 1
    foreach net $outputs { lappend queue {*}[logic_sinks $net] }
}

set write {}
set queue {}
foreach inst [dict keys $named] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {D ENA} && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_logic $inst] || [dict exists $write $inst]} continue
    set alone 1
    foreach output [signal_outputs $inst] {
        if {[llength [$output getBTerms]]} { set alone 0 }
        foreach iterm [$output getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isInputSignal] && ![dict exists $named $sink] && ![dict exists $write $sink]} { set alone 0 }
        }
    }
    if {$alone} {
        dict set write $inst 1
        lappend queue {*}[signal_inputs $inst]
    }
}

proc area {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    return $total
}
set named_area [area [dict keys $named]]
set read_area [area [dict keys $read]]
set write_area [area [dict keys $write]]

# Read paths: from the register file's flops to endpoints outside it, scan inputs left out
set starts [lmap flop $flops { get_cells [$flop getName] }]
proc read_paths {delay corner} {
    set paths {}
    foreach path [find_timing_paths -from $::starts -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $path endpoint]]
        # Scan links leave the file through a scan input or, at a chain's tail, a scan_out port
        if {[string match "$::prefix*" $endpoint] || [string match */SI $endpoint] || [string match scan_out* $endpoint]} continue
        lappend paths $path
    }
    if {![llength $paths]} {
        fail "no $delay read paths at corner $corner"
    }
    return $paths
}
proc worst {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

set slacks {}
set touched {}
foreach {delay corner} {max ss max ff min ss min ff} {
    set paths [read_paths $delay $corner]
    set path [worst $paths]
    dict set slacks $delay,$corner [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength $paths]]
    foreach path $paths {
        dict set touched [get_full_name [get_property $path endpoint]] 1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            dict set touched [get_full_name $pin] 1
            foreach cell [get_cells -quiet -of_objects $pin] { dict set touched [get_full_name $cell] 1 }
            # A port gives NULL in place of its net
            foreach net [get_nets -quiet -of_objects $pin] {
                if {$net ne "NULL"} { dict set touched [get_full_name $net] 1 }
            }
        }
    }
}

# Exceptions on the read paths
# An exception applies when each of its -from, -through and -to lists names a register of the
# register file, its clock or an object on one of the read paths.
proc names {objects} {
    set found {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            lappend found [sta::object_type $object] [expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        } else {
            lappend found Name $object
        }
    }
    return $found
}
proc touches {option objects} {
    foreach {kind name} [names $objects] {
        if {$kind in {Clock Name} && $name eq "clk"} { return 1 }
        if {$option eq "from" && [string match "$::prefix*" $name]} { return 1 }
        if {$option ne "from" && [dict exists $::touched $name]} { return 1 }
    }
    return 0
}

set applied {}
foreach exception $::exceptions {
    lassign $exception command arguments
    set lists {}
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge option]} {
            incr index
            lappend lists $option [lindex $arguments $index]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {$command eq "set_disable_timing" && ![string match -* $word]} {
            set objects $word
        }
    }
    set applies 1
    if {$command eq "set_disable_timing"} {
        set applies [expr {[touches through $objects] || [touches from $objects]}]
    }
    foreach {option objects} $lists {
        if {![touches $option $objects]} { set applies 0 }
    }
    if {$applies} {
        set words [lmap word $arguments {
            set objects [names $word]
            expr {[llength $objects] > 2 || [lindex $objects 0] ne "Name"
                ? "{[expr {[llength $objects] / 2}] objects such as [lindex $objects 1]}" : $word}
        }]
        lappend applied "$command [join $words]"
    }
}

# Figures
puts [format "FIGURE regfile_instance %s" [string trimright $prefix .]]
puts [format "FIGURE regfile_cells %d" [expr {[dict size $named] + [dict size $read] + [dict size $write]}]]
puts [format "FIGURE regfile_area_um2 %.1f" [expr {$named_area + $read_area + $write_area}]]
puts [format "FIGURE regfile_register_area_um2 %.1f" $named_area]
puts [format "FIGURE regfile_read_logic_area_um2 %.1f" $read_area]
puts [format "FIGURE regfile_write_logic_area_um2 %.1f" $write_area]
puts [format "FIGURE regfile_read_selects %d" [dict size $::selects]]
puts "FIGURE regfile_clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts "FIGURE regfile_parasitics $parasitics"
set failures 0
foreach {key name} {max,ss setup_ss max,ff setup_ff min,ss hold_ss min,ff hold_ff} {
    lassign [dict get $slacks $key] slack endpoint count
    puts [format "FIGURE regfile_read_%s_slack_ps %.1f (%d endpoints, worst at %s)" $name $slack $count $endpoint]
    # Hold is judged only on propagated clocks, because the placed design has no hold repair yet.
    if {$slack < 0 && ([string match setup* $name] || $::clock_tree_built)} {
        puts [format "FAIL regfile-report: %s slack %.1f ps at %s" $name $slack $endpoint]
        incr failures
    }
}
puts "FIGURE regfile_exceptions [llength $applied] of [llength $::exceptions] in the constraints"
foreach exception $applied {
    puts "FAIL regfile-report: exception on the read paths: $exception"
    incr failures
}
if {$failures} {
    exit 1
}
puts "regfile-report: read paths met at ss and ff, no exception applies"
