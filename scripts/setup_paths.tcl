# Worst setup paths of tomintoul at the slow corner, on the layout of any stage, run by OpenROAD.
#
# Environment:
#   PATHS_DEF    the layout: a DEF, or an ODB that this OpenROAD can read
#   PATHS_SDC    the functional constraints
#   PATHS_SPEF   parasitics of the layout; empty or unset for placement estimates
#   PATHS_OUT    folder of the results: setup_paths.tsv (the worst paths, one an endpoint),
#                structures.tsv (the worst paths of the floorplan's long structures),
#                endpoints.tsv (every endpoint under PATHS_BOUND) and setup_paths.figures
#   PATHS_COUNT  number of worst paths, 200 if unset
#   PATHS_BOUND  slack in ps under which every endpoint is listed, 100 if unset
#   PATHS_TREE   1 when the clock tree is built, 0 before it; unset, it is read from the layout
#
# A path's start and end are put in units by their instance names (laneN, regfile, demapper,
# combine, coef_mem, softbit_buf, unpacker, sequencer, reset_sync), by the SRAM macro they are on
# (coef_sram, softbit_sram) or as port. Its clock cost is the timer's clock skew of the check:
# the launch clock's arrival less the capture clock's and the common path's credit, plus the
# setup uncertainty (the uncertainty alone on an ideal clock). A path from an input port has no
# clock cost ("-"): its launch is the port's delay after the clock arrival that the constraints
# refer it to. Its data delay, from the launch clock pin (or the input port) to the endpoint,
# splits into cell arcs, the launch's clock to output included, and wire arcs from a driver to a
# load; buffers counts the buffers and inverters among its cell stages, and hold_cells the hold
# repair's delay cells (HB*). Lengths are Manhattan distances between the pins of each wire arc.
# A wire arc passes over an SRAM when the straight line between its pins cuts the SRAM's outline.
# Every failed item prints a FAIL line and the run exits 1.

proc fail {message} {
    puts "FAIL setup-paths: $message"
    exit 1
}

foreach name {PATHS_DEF PATHS_SDC PATHS_OUT TECH_LEF CELL_LEFS SRAM_LEF LIB_SS_CELLS LIB_SS_DRIVER LIB_SRAM
        BUILD DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(PATHS_DEF)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set count [expr {[info exists ::env(PATHS_COUNT)] && $::env(PATHS_COUNT) ne "" ? $::env(PATHS_COUNT) : 200}]
set bound [expr {[info exists ::env(PATHS_BOUND)] && $::env(PATHS_BOUND) ne "" ? $::env(PATHS_BOUND) : 100}]
if {![string is integer -strict $count] || $count < 1} {
    fail "PATHS_COUNT is '$count', not a count of paths"
}
if {![string is double -strict $bound]} {
    fail "PATHS_BOUND is '$bound', not a slack in ps"
}
foreach path [concat [list $layout $::env(PATHS_SDC)] $spef] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$path cannot be read or is empty"
    }
}
# Parasitics of an older layout would be read without complaint where the nets kept their names.
if {$spef ne "" && [file mtime $spef] < [file mtime $layout]} {
    fail "$spef is older than $layout"
}
source flow/setup.tcl

# Layout and the slow corner's libraries
if {[catch {
    foreach lib [concat $::env(LIB_SS_CELLS) $::env(LIB_SS_DRIVER) $::env(LIB_SRAM)] {
        read_liberty $lib
    }
    if {[string match *.odb $layout]} {
        read_db $layout
    } else {
        read_physical
        read_def $layout
    }
    set_wire_values
    set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer) \
        -clock $::settings(min_clock_layer)-$::settings(max_signal_layer)
} message]} {
    fail "reading the layout $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$layout holds no instances"
}

# Every cell must stand somewhere for the lengths and the crossings to mean anything
set unplaced 0
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        if {$unplaced == 1} { set first_unplaced [$inst getName] }
    }
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {$unplaced} {
    fail "$unplaced instances of $layout are not placed, such as $first_unplaced"
}
# Every block instance stands in a column of the outline, with the column's master
if {[catch {sram_columns} columns]} {
    fail "$layout: $columns"
}
if {[llength $srams] != [llength $columns]} {
    fail "[llength $srams] SRAM macros in $layout, [llength $columns] expected"
}

# The tree is built when the clock port no longer drives the registers itself
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE) ne ""} {
    if {$::env(PATHS_TREE) ni {0 1}} {
        fail "PATHS_TREE is '$::env(PATHS_TREE)', not 0 or 1"
    }
    set ::clock_tree_built $::env(PATHS_TREE)
} else {
    set ::clock_tree_built [expr {$clock_sinks < 64}]
}
if {$::clock_tree_built && $clock_sinks >= 64} {
    fail "the clock port drives $clock_sinks pins: $layout has no clock tree"
}

# Parasitics, constraints, parasitics again: the SDC asks for clock arrivals before its last
# loads may be set, and the timer keeps the net models of that first pass until the parasitics
# are read once more.
proc parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}
if {[catch {
    parasitics
    read_constraints $::env(PATHS_SDC)
    parasitics
} message]} {
    fail $message
}
if {![llength [get_clocks -quiet clk]]} {
    fail "$::env(PATHS_SDC) creates no clock clk"
}
set period [get_property [get_clocks clk] period]

# With extracted parasitics, every driver with a load must be annotated. Unloaded outputs (adder
# carries, unread SRAM bits) are listed too and are passed over.
if {$spef ne ""} {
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
            # The report gives instance names as the timer prints them; the layout keeps the
            # brackets of the flat netlist's names escaped.
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
            if {$inst eq "NULL"} { fail "unannotated driver $name is not in the layout" }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] drivers of loaded nets have no parasitics in $spef, such as [lindex $unannotated 0]"
    }
}

# Units
proc plain {name} {
    string map {\\ {}} $name
}

proc unit_of_instance {name} {
    set name [plain $name]
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        if {[string match u_coef_mem.* $name]} { return coef_sram }
        if {[string match u_softbit_buf.* $name]} { return softbit_sram }
        return sram
    }
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
        return lane$lane
    }
    foreach unit {regfile demapper combine coef_mem softbit_buf unpacker sequencer reset_sync} {
        if {[string match u_$unit.* $name]} { return $unit }
    }
    return other
}

# Unit of a pin's instance, or port
proc unit_of_pin {name} {
    set name [plain $name]
    set slash [string last / $name]
    if {$slash < 0} {
        return port
    }
    unit_of_instance [string range $name 0 [expr {$slash - 1}]]
}

# Registers of every unit must be found by name, or a renamed unit would fall into other
foreach unit {lane0 lane1 lane2 lane3 regfile demapper combine coef_mem softbit_buf unpacker sequencer reset_sync} {
    set found($unit) 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set unit [unit_of_instance [$inst getName]]
    if {[info exists found($unit)]} { incr found($unit) }
}
foreach unit [array names found] {
    if {!$found($unit)} {
        fail "no register of unit $unit found by name in $layout"
    }
}

# Register file read ports
# Only registers and clock gates keep their names in the flat netlist. The read multiplexers are
# the cells fed by the register file's flops whose other inputs come only from the read selects,
# which are the sources behind the first cells after the flops (as scripts/regfile_report.tcl
# finds them), less the buffers of scan links. Words 0 to 3 of a context (low_q) feed the lanes'
# port, lane a reading bits 28a to 28a+27; the filter words (word_q) feed the demapper's port.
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

proc logic_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_logic [$iterm getInst]]} { lappend sinks [$iterm getInst] }
    }
    return $sinks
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
        set result [expr {[string match u_regfile.* $name] || [dict exists $::selects $name]}]
    } else {
        set result 1
        foreach input [signal_inputs $inst] {
            if {![inside $input]} { set result 0; break }
        }
    }
    dict set ::inside $net $result
    return $result
}

# Buffers and hold cells on a scan link, from a flop's output to the next flop's scan input,
# are no part of a read port
proc feeds_scan_only {inst} {
    if {[dict exists $::scan_only $inst]} { return [dict get $::scan_only $inst] }
    set result [expr {[llength [signal_inputs $inst]] == 1}]
    foreach net [signal_outputs $inst] {
        if {!$result} break
        if {[llength [$net getBTerms]]} { set result 0 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_logic $sink] ? ![feeds_scan_only $sink] : [[$iterm getMTerm] getName] ne "SI"} {
                set result 0
                break
            }
        }
    }
    dict set ::scan_only $inst $result
    return $result
}
set ::scan_only {}

set regfile_flops {}
foreach inst [$block getInsts] {
    if {[string match u_regfile.* [$inst getName]] && [[$inst getMaster] isSequential]
            && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend regfile_flops $inst
    }
}
set ::selects {}
set candidates {}
set queue {}
foreach flop $regfile_flops {
    foreach net [signal_outputs $flop] { lappend queue {*}[logic_sinks $net] }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $candidates $inst]} continue
    dict set candidates $inst 1
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
        foreach net [signal_outputs $inst] { lappend queue {*}[logic_sinks $net] }
        continue
    }
    foreach input $inputs {
        foreach source [sources $input] {
            if {![string match u_regfile.* $source]} { dict set ::selects $source 1 }
        }
    }
}
set ::inside {}
set ::read_port {}
set ::raw_names {}
foreach flop $regfile_flops {
    set name [plain [$flop getName]]
    if {[regexp {\.low_q\[(\d+)\]} $name -> bit]} {
        set port lane[expr {$bit / 28}]
    } elseif {[string match *.word_q* $name]} {
        set port demapper
    } else {
        continue
    }
    set queue {}
    foreach net [signal_outputs $flop] { lappend queue {*}[logic_sinks $net] }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set outputs [signal_outputs $inst]
        if {![llength $outputs] || ![inside [lindex $outputs 0]] || [feeds_scan_only $inst]} continue
        set name [plain [$inst getName]]
        if {![dict exists $::read_port $name] || $port ni [dict get $::read_port $name]} {
            dict lappend ::read_port $name $port
            dict set ::raw_names $name [$inst getName]
        }
        foreach net $outputs { lappend queue {*}[logic_sinks $net] }
    }
}
if {![dict size $::read_port]} {
    fail "no read multiplexer of the register file found in $layout"
}
set port_cells {}
dict for {name ports} $::read_port {
    foreach port $ports { dict lappend port_cells $port [dict get $::raw_names $name] }
}
foreach port {lane0 lane1 lane2 lane3 demapper} {
    if {![dict exists $port_cells $port]} {
        fail "no cell of the register file's $port read port found in $layout"
    }
}

# SRAM outlines in um, with short names
set ::outlines {}
foreach inst $srams {
    set name [plain [$inst getName]]
    if {[regexp {g_sram\[(\d+)\]} $name -> index]} {
        set label coef$index
    } elseif {[regexp {g_pair\[(\d+)\]} $name -> index]} {
        set label coef_pair$index
    } elseif {[regexp {^u_(coef|softbit)_\w+\.u_(\w+)\.} $name -> unit part]} {
        set label ${unit}_$part
    } else {
        set label $name
    }
    set box [$inst getBBox]
    lappend ::outlines $label [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Whether the straight line between two points cuts the inside of a box
proc cuts {x0 y0 x1 y1 box} {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
            [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
        if {$p == 0} {
            if {$q <= 0} { return 0 }
            continue
        }
        set t [expr {double($q) / $p}]
        if {$p < 0} {
            set low [expr {max($low, $t)}]
        } else {
            set high [expr {min($high, $t)}]
        }
    }
    expr {$high - $low > 1e-6}
}

# Location of a pin in um
proc location {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { error "port $name is not in the layout" }
        lassign [$bterm getFirstPinLocation] ok x y
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { error "pin $name is not in the layout" }
        lassign [$iterm getAvgXY] ok x y
    }
    if {!$ok} { error "pin $name has no location" }
    list [micron $x] [micron $y]
}

proc master_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "" }
    set iterm [sta::sta_to_db_pin $pin]
    [[$iterm getInst] getMaster] getName
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}
}

proc ps {value} {
    format %.1f $value
}

# Paths of a search, read out at once: a later query of the timer can free them.
# Each is {slack startpoint endpoint required_s capture_clock_s setup_s clock_cost_s {{pin arrival} ..}}.
proc search {args} {
    set found {}
    foreach end [find_timing_paths -path_delay max {*}$args] {
        set points [lmap point [get_property $end points] {
            list [get_property $point pin] [get_property $point arrival]
        }]
        lappend found [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [$end data_required_time] [$end target_clk_delay] \
            [$end margin] [$end clk_skew] $points]
    }
    return $found
}

# Clock pin of a register or SRAM
proc clock_pin {inst_name} {
    set cell [get_cells -quiet $inst_name]
    if {![llength $cell]} { return "" }
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $pin]} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    }
    lindex $pin 0
}

set columns {slack_ps startpoint endpoint start_unit end_unit launch_clock_ps capture_clock_ps clock_cost_ps setup_ps
    required_ps data_ps cell_ps wire_ps cell_share wire_share wire_cap_share depth buffers hold_cells hold_ps cells lvt slvt drives
    length_um longest_wire_um over_sram regfile_read regfile_read_cells}

# One row of a path. The wire arcs carry the wires' resistance; the cell arcs carry the load of
# the wires they drive, so wire_cap_share gives the wires' part of the load on the path's nets.
set ::scene [sta::cmd_scene]
proc describe {path} {
    lassign $path slack startpoint endpoint required capture setup clock_cost points
    if {[llength $points] < 2} {
        error "the path to $endpoint has [llength $points] points"
    }
    set first [lindex $points 0 0]
    set start_name [get_full_name $first]
    # The launch: clock pin of the start register or SRAM, or the input port with its delay
    if {[string first / $start_name] < 0} {
        set launch [lindex $points 0 1]
        set cell 0.0
        set previous_arrival $launch
    } else {
        # An ideal clock reaches every register at 0, and a propagated one at the late arrival
        # of its clock pin.
        set launch 0.0
        if {$::clock_tree_built} {
            set clock [clock_pin [instance_of $first]]
            if {$clock eq ""} { error "startpoint [instance_of $first] has no clock pin" }
            set launch [get_property $clock arrival_max_rise]
            if {![string is double -strict $launch]} { error "no clock arrival at [get_full_name $clock]" }
        }
        set cell [expr {[lindex $points 0 1] - $launch}]
        if {$cell <= 0 || $cell > 500} {
            error "the launch of $start_name takes [ps $cell] ps from its clock"
        }
        set previous_arrival [lindex $points 0 1]
    }
    set wire 0.0
    set depth 0
    set buffers 0
    set cells {}
    set masters {}
    set master [master_of $first]
    if {$master ne "" && [string match *_ASAP7_* $master]} { lappend masters $master }
    set length 0.0
    set longest 0.0
    set wire_cap 0.0
    set load_cap 0.0
    set hold_cells 0
    set hold_delay 0.0
    set over {}
    set read_cells 0
    set read_ports {}
    lassign [location $first] x y
    set previous_inst [instance_of $first]
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        set inst [instance_of $pin]
        set delay [expr {$arrival - $previous_arrival}]
        lassign [location $pin] px py
        if {$inst eq $previous_inst} {
            # A cell arc, from an input pin to the output of the same cell
            set cell [expr {$cell + $delay}]
            incr depth
            set master [master_of $pin]
            lappend masters $master
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { incr buffers }
            if {[string match HB* $master]} {
                incr hold_cells
                set hold_delay [expr {$hold_delay + $delay}]
            }
            set name [plain $inst]
            if {[dict exists $::read_port $name]} {
                incr read_cells
                foreach port [dict get $::read_port $name] {
                    if {$port ni $read_ports} { lappend read_ports $port }
                }
            }
        } else {
            # A wire arc, from a driver to a load
            set wire [expr {$wire + $delay}]
            set net [get_nets -quiet -of_objects $pin]
            # A pin of no net gives NULL in place of an empty list
            if {[llength $net] && $net ne "NULL"} {
                set wire_cap [expr {$wire_cap + [$net wire_capacitance $::scene max]}]
                set load_cap [expr {$load_cap + [$net wire_capacitance $::scene max] + [$net pin_capacitance $::scene max]}]
            }
            set hop [expr {abs($px - $x) + abs($py - $y)}]
            set length [expr {$length + $hop}]
            set longest [expr {max($longest, $hop)}]
            foreach {label box} $::outlines {
                if {$label ni $over && [cuts $x $y $px $py $box]} { lappend over $label }
            }
        }
        set x $px
        set y $py
        set previous_arrival $arrival
        set previous_inst $inst
    }
    set lvt 0
    set slvt 0
    set drives {}
    foreach master $masters {
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        } elseif {[string match *_ASAP7_75t_L $master]} {
            incr lvt
        }
        if {[regexp {x(p?\d+(?:p\d+)?)f?_ASAP7_} $master -> drive]} {
            dict incr drives x$drive
        }
    }
    set data [expr {$cell + $wire}]
    set drive_list [join [lmap {drive number} [lsort -stride 2 -dictionary $drives] { string cat $drive = $number }] ,]
    list [ps $slack] [plain $startpoint] [plain $endpoint] [unit_of_pin $start_name] [unit_of_pin $endpoint] \
        [ps $launch] [ps [expr {$capture * 1e12}]] \
        [expr {[string first / $start_name] < 0 ? "-" : [ps [expr {$clock_cost * 1e12}]]}] [ps [expr {$setup * 1e12}]] \
        [ps [expr {$required * 1e12}]] \
        [ps $data] [ps $cell] [ps $wire] [format %.3f [expr {$data > 0 ? $cell / $data : 0}]] \
        [format %.3f [expr {$data > 0 ? $wire / $data : 0}]] \
        [format %.3f [expr {$load_cap > 0 ? $wire_cap / $load_cap : 0}]] $depth $buffers $hold_cells [ps $hold_delay] \
        [llength $masters] $lvt $slvt \
        [expr {$drive_list eq "" ? "-" : $drive_list}] [format %.1f $length] [format %.1f $longest] \
        [expr {[llength $over] ? [join $over ,] : "-"}] \
        [expr {[llength $read_ports] ? [join [lsort $read_ports] ,] : "-"}] $read_cells
}

proc write_table {file rows {first {}}} {
    set channel [open $file w]
    puts $channel [join [concat $first $::columns] \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# Whole design
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [sta::endpoint_violation_count max]

# The worst path of each endpoint alone, of paths that may come from several path groups
proc one_an_endpoint {paths} {
    set kept {}
    foreach path [lsort -real -index 0 $paths] {
        set endpoint [lindex $path 2]
        if {![dict exists $kept $endpoint]} { dict set kept $endpoint $path }
    }
    dict values $kept
}

# Every endpoint under the bound, with its start
set near {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $bound] {
    lappend near [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
set near [one_an_endpoint $near]
set counted_failing 0
foreach item $near {
    if {[lindex $item 0] < 0} { incr counted_failing }
}
if {$counted_failing != $failing} {
    fail "the timer counts $failing failing endpoints, its paths $counted_failing"
}

# The worst paths, one an endpoint
set worst [lrange [one_an_endpoint [search -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]] 0 [expr {$count - 1}]]
if {![llength $worst]} {
    fail "no setup path found in $layout"
}

# The worst paths of the long structures: the coefficient fan-out from the coefficient memory's
# read register to the lanes, the sequencer's slot and load selects to the lanes (which steer
# the coefficient multiplexers ahead of the lanes' coefficient registers), and each read port of
# the register file
proc registers_of {pattern {gates 0}} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ($gates || ![string match ICG* [$master getName]])
                && [string match $pattern [plain [$inst getName]]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    if {![llength $cells]} { fail "no register matches $pattern" }
    return $cells
}
set per_structure 20
set structures {}
set lanes [registers_of g_lane* 1]
dict set structures coef_fanout [one_an_endpoint [search -from [registers_of u_coef_mem.*] -to $lanes \
    -group_path_count $per_structure -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]]
dict set structures lane_selects [one_an_endpoint [search -from [registers_of u_sequencer.*] -to $lanes \
    -group_path_count $per_structure -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]]
dict for {port names} $port_cells {
    set through [lmap name $names { get_cells $name }]
    dict set structures regfile_$port [one_an_endpoint [search -through $through -group_path_count $per_structure \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]]
}

# Tables
file mkdir $::env(PATHS_OUT)
set rows {}
foreach path $worst {
    if {[catch {describe $path} row]} {
        fail "cannot read a path: $row"
    }
    lappend rows $row
}
write_table $::env(PATHS_OUT)/setup_paths.tsv $rows

set structure_rows {}
set structure_figures {}
dict for {structure paths} $structures {
    if {![llength $paths]} {
        fail "no setup path found for $structure"
    }
    foreach path [lsort -real -index 0 $paths] {
        if {[catch {describe $path} row]} {
            fail "cannot read a path of $structure: $row ([join [lrange [split $::errorInfo \n] 0 6] { / }])"
        }
        lappend structure_rows [concat [list $structure] $row]
    }
}
write_table $::env(PATHS_OUT)/structures.tsv $structure_rows structure

set channel [open $::env(PATHS_OUT)/endpoints.tsv w]
puts $channel [join {slack_ps startpoint endpoint start_unit end_unit} \t]
foreach item [lsort -real -index 0 $near] {
    lassign $item slack startpoint endpoint
    puts $channel [join [list [ps $slack] [plain $startpoint] [plain $endpoint] [unit_of_pin $startpoint] \
        [unit_of_pin $endpoint]] \t]
}
close $channel

# Figures
set figures [dict create \
    layout $layout \
    parasitics [expr {$spef eq "" ? "placement" : $spef}] \
    clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}] \
    corner ss \
    period_ps [ps $period] \
    setup_wns_ps [ps $wns] \
    setup_tns_ps [ps $tns] \
    failing_endpoints $failing \
    bound_ps [ps $bound] \
    endpoints_under_bound [llength $near] \
    paths [llength $rows] \
    worst_path_slack_ps [lindex $rows 0 0] \
    last_path_slack_ps [lindex $rows end 0] \
    regfile_read_cells [dict size $::read_port] \
    regfile_read_selects [dict size $::selects]]
dict for {structure paths} $structures {
    dict set figures ${structure}_worst_ps [ps [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 0 }]]]
}
set channel [open $::env(PATHS_OUT)/setup_paths.figures w]
dict for {key value} $figures {
    puts $channel "$key $value"
    puts "FIGURE $key $value"
}
close $channel
puts "setup-paths: [llength $rows] paths, $failing failing endpoints, TNS [ps $tns] ps, see $::env(PATHS_OUT)"
