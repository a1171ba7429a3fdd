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
    foreach lef $::env(SRAM_LEF) {
        read_lef $lef
    }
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
    hold_only_cells [get_lib_cells $::env(HOLD_CELLS)]
}

# Steps that the layout tool may do in a form of its own, which the hooks named by LAYOUT_HOOKS
# then give (see the tools' README). The forms here are OpenROAD's: the delay cells stay barred
# but for hold repair, and hold repair pads every end it is given.
proc hold_only_cells {cells} {
}
proc repair_hold_timing {margin} {
    repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Hold repair to the margin, with the delay cells free for it alone: left free for every step,
# they were taken as port buffers and by the sizing of setup repair (401 port buffers and 323
# rebuffers sized down to HB1xp67).
proc repair_hold {} {
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    repair_hold_timing $::settings(hold_margin)
    set_dont_use $cells
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit's values stop at M7; M8 and M9 carry only supply straps.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    # The kit's estimate for clock wires (51 ohm/um) is almost three times M5's, where the tree is routed.
    set_wire_rc -clock -layer $::settings(clock_wire_layer)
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
    set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer) \
        -clock $::settings(min_clock_layer)-$::settings(max_signal_layer)
}

proc save_stage {name} {
    check_names
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Verilog gives instances, nets and ports one name space, and netlist readers reject or
# misread a cell named like a net, so no instance may share its name with a net or port
proc check_names {} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach net [$block getNets] {
        dict set names [$net getName] net
    }
    foreach bterm [$block getBTerms] {
        dict set names [$bterm getName] port
    }
    set clashes {}
    set count 0
    foreach inst [$block getInsts] {
        incr count
        set name [$inst getName]
        if {[dict exists $names $name]} {
            lappend clashes "$name ([dict get $names $name])"
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] instances share their name with a net or port: [join [lrange $clashes 0 9] {, }]"
    }
    puts "check_names: $count instances, none named like one of [dict size $names] nets and ports"
}

# Every endpoint must be timed
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    }
    # Spare flops have their clock pins tied low, so they alone may stand unclocked.
    with_output_to_variable unclocked {
        check_setup -verbose -no_clock
    }
    foreach line [split $unclocked "\n"] {
        if {[regexp {^\s*$|^\s+spare_\d+_flop/CLK$|^Warning: There (is|are) \d+ unclocked} $line]} continue
        append text $line "\n"
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "timing set-up is not clean"
    }
}

# Both supply grids must be whole, and every M4 supply rail of every SRAM must carry a via to M5
proc check_supply {} {
    set block [ord::get_db_block]
    set vias {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                dict lappend vias [$net getName],[expr {[$wire yMin] + [$wire yMax]}] \
                    [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
    }

    set rails 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "supply pin [$mterm getName] of [$inst getName] is not connected"
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set rail [odb::Rect]
                    $rail init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rail
                    set key [$net getName],[expr {[$rail yMin] + [$rail yMax]}]
                    set reached 0
                    foreach x [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
                        if {$x > [$rail xMin] && $x < [$rail xMax]} { set reached 1; break }
                    }
                    if {!$reached} {
                        error [format "supply rail %s of %s at y %.3f um has no via to M5" \
                            [$mterm getName] [$inst getName] [micron [expr {([$rail yMin] + [$rail yMax]) / 2}]]]
                    }
                    incr rails
                }
            }
        }
    }
    puts "check_supply: $rails SRAM supply rails reached by the grid"

    check_power_grid -net VDD
    check_power_grid -net VSS
}

# The outline's SRAM columns, west to east, each a dict: name (as in the settings), inst, master,
# edge, channel, orient, and width and height in um from its own master. Every block instance of
# the design must stand in exactly one column, with the master that the column names.
proc sram_columns {} {
    set block [ord::get_db_block]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [string map {\\ {}} [$inst getName]] $inst
        }
    }
    set columns {}
    foreach column $::settings(sram_columns) {
        lassign $column name master edge channel
        if {![dict exists $blocks $name]} {
            error "SRAM column $name is no block instance of the design"
        }
        set inst [dict get $blocks $name]
        dict unset blocks $name
        set actual [$inst getMaster]
        if {[$actual getName] ne $master} {
            error "SRAM column $name is a [$actual getName], not a $master"
        }
        if {![dict exists $::settings(sram_orient) $edge]} {
            error "SRAM column $name stands on edge $edge, not one of [dict keys $::settings(sram_orient)]"
        }
        lappend columns [dict create name $name inst $inst master $master edge $edge channel $channel \
            orient [dict get $::settings(sram_orient) $edge] \
            width [micron [$actual getWidth]] height [micron [$actual getHeight]]]
    }
    if {[dict size $blocks]} {
        error "block instances in no SRAM column: [join [dict keys $blocks] {, }]"
    }
    return $columns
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

# Bounding box of a few instances in um: {left bottom right top}
proc macro_extent {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    list [micron [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
        [micron [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
        [micron [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
        [micron [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# Ports of a few patterns, in bus order, at even spacing on one die edge between two
# coordinates in um. Each pin sits on the nearest track of its layer.
proc spread_pins {patterns side low high} {
    set block [ord::get_db_block]
    set names [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
    set vertical [expr {$side in {top bottom}}]
    set layer_name [expr {$vertical ? $::settings(pin_layer_vertical) : $::settings(pin_layer_horizontal)}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]

    # The pin is as wide as the layer's minimum and long enough for its minimum area.
    set width [$layer getWidth]
    set length [expr {4 * int(ceil(double([$layer getArea]) / $width / 4))}]
    set size [expr {$vertical ? [list [micron $width] [micron $length]] : [list [micron $length] [micron $width]]}]
    set die [$block getDieArea]
    set edge [dict get {top yMax bottom yMin left xMin right xMax} $side]
    set edge [micron [$die $edge]]

    set pitch [expr {($high - $low) / [llength $names]}]
    if {$pitch < 2 * [micron $step]} {
        error "[llength $names] pins do not fit between $low and $high um on the $side edge"
    }
    set index 0
    foreach name $names {
        set position [expr {[dbu [expr {$low + ($index + 0.5) * $pitch}]] - $origin}]
        set position [micron [expr {$origin + $step * round(double($position) / $step)}]]
        set location [expr {$vertical ? [list $position $edge] : [list $edge $position]}]
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
    puts [format "spread_pins: %d pins on the %s edge from %.3f to %.3f um, pitch %.3f um" \
        [llength $names] $side $low $high $pitch]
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

# Clock arrival of the registers on each port group's paths against the mean of all
# registers, at each corner, from the same measure that the port budgets use. Writes one
# line for each group and corner and returns the largest offset in ps.
proc report_port_arrivals {file} {
    set latencies [::clock_arrival::sinks clk]
    if {![dict size $latencies]} {
        error "no clock arrivals: the tree is not built"
    }
    set groups [dict create \
        smp [list [get_ports {smp_valid smp_header smp_data[*]}] [get_ports smp_ready]] \
        coef [list [get_ports {coef_valid coef_last coef_data[*]}] [get_ports coef_ready]] \
        llr [list [get_ports llr_ready] [get_ports {llr_valid llr_data[*] llr_slot[*]}]]]
    set worst 0.0
    set channel [open $file w]
    puts $channel [format "%-6s %-6s %9s %9s %9s %9s" group corner registers mean_ps early_ps late_ps]
    dict for {corner pins} $latencies {
        set times {}
        dict for {pin time} $pins { dict set times [get_full_name $pin] $time }
        set mean [::clock_arrival::mean $pins]
        dict for {group ports} $groups {
            lassign $ports inputs outputs
            set registers {}
            foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]] {
                set cell [get_cells -quiet -of_objects $pin]
                if {![llength $cell]} continue
                dict set registers [get_full_name $cell] $cell
            }
            set offsets {}
            dict for {name cell} $registers {
                foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                    set name [get_full_name $clock_pin]
                    if {[dict exists $times $name]} {
                        lappend offsets [expr {[dict get $times $name] - $mean}]
                    }
                }
            }
            if {![llength $offsets]} {
                error "no registers found on the $group ports"
            }
            set early [tcl::mathfunc::min {*}$offsets]
            set late [tcl::mathfunc::max {*}$offsets]
            set worst [expr {max($worst, abs($early), abs($late))}]
            puts $channel [format "%-6s %-6s %9d %9.1f %+9.1f %+9.1f" $group $corner [llength $offsets] $mean $early $late]
        }
    }
    close $channel
    puts "report_port_arrivals: largest offset [format %.1f $worst] ps, see $file"
    return $worst
}

# Use of one routing layer over the SRAMs, from the global router's guides: the guide length that
# lies over each SRAM column against the track length the layer offers there
proc report_layer_over_macros {layer_name file} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [micron [$layer getPitch]]
    set macros [lmap column [sram_columns] { dict get $column inst }]
    set used [dict create]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne $layer_name} continue
            set box [$guide getBox]
            foreach inst $macros {
                set macro [$inst getBBox]
                set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
                set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
                if {$dx <= 0 || $dy <= 0} continue
                dict incr used [$inst getName] [expr {$horizontal ? $dx : $dy}]
                dict set nets [$inst getName] [$net getName] 1
            }
        }
    }
    set channel [open $file w]
    puts $channel [format "%-40s %-18s %10s %10s %7s %5s" macro master used_um tracks_um share nets]
    set total_used 0.0
    set total_capacity 0.0
    foreach inst $macros {
        set macro [$inst getBBox]
        set along [micron [expr {$horizontal ? [$macro dx] : [$macro dy]}]]
        set across [micron [expr {$horizontal ? [$macro dy] : [$macro dx]}]]
        set capacity [expr {$along * floor($across / $pitch)}]
        set length [expr {[dict exists $used [$inst getName]] ? [micron [dict get $used [$inst getName]]] : 0.0}]
        set count [expr {[dict exists $nets [$inst getName]] ? [dict size [dict get $nets [$inst getName]]] : 0}]
        set total_used [expr {$total_used + $length}]
        set total_capacity [expr {$total_capacity + $capacity}]
        puts $channel [format "%-40s %-18s %10.1f %10.1f %6.1f%% %5d" [$inst getName] [[$inst getMaster] getName] \
            $length $capacity [expr {100 * $length / $capacity}] $count]
    }
    puts $channel [format "%-40s %-18s %10.1f %10.1f %6.1f%%" total "" $total_used $total_capacity \
        [expr {100 * $total_used / $total_capacity}]]
    close $channel
    puts [format "report_layer_over_macros: %s over the SRAMs %.1f of %.1f um of tracks (%.1f%%), see %s" \
        $layer_name $total_used $total_capacity [expr {100 * $total_used / $total_capacity}] $file]
}

# The global router leaves a marker on each gcell edge over capacity
proc check_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL" && [$category getMarkerCount] > 0} {
        error "global route overflows on [$category getMarkerCount] gcell edges"
    }
    puts "check_overflow: no gcell edge over capacity"
}

# Detailed placement, then the cells of ::settings(edge_row_swaps) (a list of master and wider
# twin) whose first gate lies at a row's open edge are made the twin and placed again. The kit's
# OA332x1 and AO332x1 draw that gate 1.5 nm short, and where no row of cells lies beyond it the
# deck's GATE.S.1 marks it (runs/release-1.4-gate-s1.rst). Each outline says whether it swaps.
proc place_detailed {} {
    detailed_placement
    if {![info exists ::settings(edge_row_swaps)] || ![llength $::settings(edge_row_swaps)]} {
        return
    }
    set db [ord::get_db]
    for {set round 1} {1} {incr round} {
        set exposed [edge_row_cells [dict keys $::settings(edge_row_swaps)]]
        if {![llength $exposed]} {
            puts "place_detailed: no [join [dict keys $::settings(edge_row_swaps)] { or }] at a row's open edge"
            if {[info exists ::settings(edge_row_gaps)] && $::settings(edge_row_gaps)} {
                close_edge_row_gaps
            }
            return
        }
        if {$round > 3} {
            error "place_detailed: [llength $exposed] cells still at a row's open edge after 3 rounds:\
                [join [lmap inst [lrange $exposed 0 9] { $inst getName }] {, }]"
        }
        foreach inst $exposed {
            set twin [$db findMaster [dict get $::settings(edge_row_swaps) [[$inst getMaster] getName]]]
            if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
                error "place_detailed: [$inst getName] cannot be made [dict get $::settings(edge_row_swaps) [[$inst getMaster] getName]]"
            }
        }
        puts "place_detailed: round $round made [llength $exposed] cells at a row's open edge their wider twin"
        detailed_placement
    }
}

# The kit's logic cells draw their gates 0.5 nm further past the row edge than its fillers and taps.
# Where no row of cells lies beyond that edge, a one-site filler between two logic cells leaves
# their gates 88 nm apart over that 0.5 nm, which GATE.S.1 marks. Such a gap is closed, or widened
# to two sites, by moving one of its cells one site along the row into free sites.
proc close_edge_row_gaps {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site [[lindex [$block getRows] 0] getSpacing]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Cells of each row piece, west to east
    set pieces {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach span [dict get $rows [$box yMin]] {
            lassign $span left right
            if {[$box xMin] >= $left && [$box xMax] <= $right} {
                dict lappend pieces [list [$box yMin] $left $right] $inst
                break
            }
        }
    }

    set moved 0
    set left_open 0
    dict for {key insts} $pieces {
        lassign $key y left right
        set insts [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
        set count [llength $insts]
        for {set index 0} {$index + 1 < $count} {incr index} {
            set west [lindex $insts $index]
            set east [lindex $insts [expr {$index + 1}]]
            set gap_start [[$west getBBox] xMax]
            if {[[$east getBBox] xMin] - $gap_start != $site} continue
            if {[string match TAPCELL* [[$west getMaster] getName]] || [string match TAPCELL* [[$east getMaster] getName]]} continue
            set gate [expr {$gap_start + $site / 2}]
            set exposed 0
            foreach beyond [list [expr {$y - $height}] [expr {$y + $height}]] {
                set covered 0
                foreach span [expr {[dict exists $rows $beyond] ? [dict get $rows $beyond] : {}}] {
                    if {[lindex $span 0] <= $gate && $gate < [lindex $span 1]} { set covered 1; break }
                }
                if {!$covered} { set exposed 1 }
            }
            if {!$exposed} continue

            # The packed run of cells east of the gap moves one site west, or else the run west of
            # it one site east, into the next free sites, which stay at least two sites wide.
            set run [packed_run $insts [expr {$index + 1}] 1 $right]
            set step [expr {-$site}]
            if {![llength $run]} {
                set run [packed_run $insts $index -1 $left]
                set step $site
            }
            if {![llength $run]} {
                incr left_open
                continue
            }
            foreach inst $run {
                lassign [$inst getLocation] x location_y
                $inst setLocation [expr {$x + $step}] $location_y
            }
            incr moved
        }
    }
    puts "place_detailed: $moved one-site gaps at a row's open edge closed or widened, $left_open left"
    if {$left_open} {
        error "place_detailed: $left_open one-site gaps between logic cells at a row's open edge could not be moved"
    }
}

# Cells from index on along a row piece (direction 1 east, -1 west) that abut each other, up to the
# first free site; empty where the run meets a fixed cell or the piece's end (limit) first
proc packed_run {insts index direction limit} {
    set run {}
    set count [llength $insts]
    while {1} {
        set inst [lindex $insts $index]
        if {[$inst isFixed] || [string match TAPCELL* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend run $inst
        set box [$inst getBBox]
        set next [expr {$index + $direction}]
        if {$next < 0 || $next >= $count} {
            set free [expr {$direction > 0 ? $limit - [$box xMax] : [$box xMin] - $limit}]
            return [expr {$free > 0 ? $run : {}}]
        }
        set neighbour [[lindex $insts $next] getBBox]
        set free [expr {$direction > 0 ? [$neighbour xMin] - [$box xMax] : [$box xMin] - [$neighbour xMax]}]
        if {$free > 0} {
            return $run
        }
        set index $next
    }
}

# Instances of the masters whose first gate (the site at the west edge as drawn, the east edge
# once mirrored) has no row of cells above or below it
proc edge_row_cells {masters} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site [expr {[[lindex [$block getRows] 0] getSpacing]}]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$inst getOrient] in {R0 MX}} {
            set gate [expr {[$box xMin] + $site / 2}]
        } else {
            set gate [expr {[$box xMax] - $site / 2}]
        }
        foreach y [list [expr {[$box yMin] - $height}] [$box yMax]] {
            set covered 0
            foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                if {[lindex $span 0] <= $gate && $gate < [lindex $span 1]} { set covered 1; break }
            }
            if {!$covered} { lappend found $inst; break }
        }
    }
    return $found
}
