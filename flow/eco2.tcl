# ECO 2 on release 1.4's routed block: OA332x1 and AO332x1 at a row's open edge made their x2 twin

source flow/setup.tcl
read_timing_libraries
read_db $::env(ECO_START)
set_wire_values
set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    -clock $::settings(min_clock_layer)-$::settings(max_signal_layer)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set reports $::build/reports
file mkdir $reports
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSpacing]

set swaps {
    OA332x1_ASAP7_75t_L OA332x2_ASAP7_75t_L
    AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
    OA332x1_ASAP7_75t_SL OA332x2_ASAP7_75t_SL
    AO332x1_ASAP7_75t_SL AO332x2_ASAP7_75t_SL
}

# Every instance as released
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Row pieces by bottom edge, and the cells of each piece west to east with the fillers left out
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc is_tap {inst} {
    string match TAPCELL* [[$inst getMaster] getName]
}

set pieces [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    foreach piece [dict get $rows $y] {
        lassign $piece left right orient
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
            set key [list $y $left $right $orient]
            if {[[$inst getMaster] getName] in $::settings(filler_masters)} {
                dict lappend fillers $key $inst
            } else {
                dict lappend pieces $key $inst
            }
            break
        }
    }
}
dict for {key insts} $pieces {
    dict set pieces $key [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# Room for each twin
# The cell keeps its row piece and orientation. Its own run of abutting cells on either side may
# move up to two sites into the free sites beyond, and the plan that moves the fewest other
# cells, then the fewest sites, is taken. No plan may leave a one-site gap between two logic cells.
proc abutting_run {insts index direction} {
    set run {}
    set count [llength $insts]
    set next [expr {$index + $direction}]
    while {$next >= 0 && $next < $count} {
        set here [[lindex $insts [expr {$next - $direction}]] getBBox]
        set there [[lindex $insts $next] getBBox]
        if {($direction < 0 ? [$there xMax] != [$here xMin] : [$there xMin] != [$here xMax])} break
        lappend run [lindex $insts $next]
        incr next $direction
    }
    return [list $run $next]
}

proc logic_at {insts index} {
    expr {$index >= 0 && $index < [llength $insts] && ![is_tap [lindex $insts $index]]}
}

proc plan_room {key insts index width} {
    lassign $key y left right orient
    set site $::site
    set cell [lindex $insts $index]
    set box [$cell getBBox]

    # Each side: its abutting run, the bound that the run may not pass, the cell beyond it
    foreach side {west east} direction {-1 1} {
        lassign [abutting_run $insts $index $direction] run($side) beyond($side)
        set movable($side) 1
        foreach inst $run($side) {
            if {[$inst isFixed] || [is_tap $inst]} { set movable($side) 0 }
        }
        if {$beyond($side) >= 0 && $beyond($side) < [llength $insts]} {
            set other [[lindex $insts $beyond($side)] getBBox]
            set limit($side) [expr {$side eq "west" ? [$other xMax] : [$other xMin]}]
        } else {
            set limit($side) [expr {$side eq "west" ? $left : $right}]
        }
        if {[llength $run($side)]} {
            set last [[lindex $run($side) end] getBBox]
            set edge($side) [expr {$side eq "west" ? [$last xMin] : [$last xMax]}]
            set first [[lindex $run($side) 0] getBBox]
            set near($side) [expr {$side eq "west" ? [$first xMax] : [$first xMin]}]
        } else {
            set edge($side) $limit($side)
            set near($side) $limit($side)
        }
    }

    set best {}
    foreach shift_west {0 1 2} {
        foreach shift_east {0 1 2} {
            if {($shift_west && (![llength $run(west)] || !$movable(west))) ||
                ($shift_east && (![llength $run(east)] || !$movable(east)))} continue
            set west_bound [expr {$near(west) - $shift_west * $site}]
            set east_bound [expr {$near(east) + $shift_east * $site}]
            set beyond_west [expr {$edge(west) - $shift_west * $site - $limit(west)}]
            set beyond_east [expr {$limit(east) - $edge(east) - $shift_east * $site}]
            if {$beyond_west < 0 || $beyond_east < 0 || $east_bound - $west_bound < $width} continue
            foreach x [lsort -unique -integer [list [$box xMin] [expr {[$box xMax] - $width}] $west_bound \
                    [expr {$east_bound - $width}]]] {
                if {$x < $west_bound || $x + $width > $east_bound} continue
                set gaps {}
                lappend gaps [list [expr {$x - $west_bound}] [logic_at $insts [expr {$index - 1}]]]
                lappend gaps [list [expr {$east_bound - $x - $width}] [logic_at $insts [expr {$index + 1}]]]
                if {$shift_west} {
                    lappend gaps [list $beyond_west [logic_at $insts $beyond(west)]]
                }
                if {$shift_east} {
                    lappend gaps [list $beyond_east [logic_at $insts $beyond(east)]]
                }
                set legal 1
                foreach gap $gaps {
                    lassign $gap space logic
                    if {$space == $site && $logic} { set legal 0 }
                }
                if {!$legal} continue
                set moved [expr {($shift_west ? [llength $run(west)] : 0) + ($shift_east ? [llength $run(east)] : 0)}]
                set sites [expr {abs($x - [$box xMin]) / $site + $shift_west * [llength $run(west)] + $shift_east * [llength $run(east)]}]
                set score [list $moved $sites]
                if {![llength $best] || [lindex $best 0 0] > $moved || ([lindex $best 0 0] == $moved && [lindex $best 0 1] > $sites)} {
                    set best [list $score $x $shift_west $shift_east]
                }
            }
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best score x shift_west shift_east
    set moves [list $cell $x]
    foreach inst [expr {$shift_west ? $run(west) : {}}] {
        lappend moves $inst [expr {[[$inst getBBox] xMin] - $shift_west * $site}]
    }
    foreach inst [expr {$shift_east ? $run(east) : {}}] {
        lappend moves $inst [expr {[[$inst getBBox] xMin] + $shift_east * $site}]
    }
    return $moves
}

set exposed [edge_row_cells [dict keys $swaps]]
puts "eco2: [llength $exposed] cells with a short first gate at a row's open edge"
set plans {}
foreach inst $exposed {
    set twin [[ord::get_db] findMaster [dict get $swaps [[$inst getMaster] getName]]]
    set found 0
    dict for {key insts} $pieces {
        set index [lsearch -exact $insts $inst]
        if {$index < 0} continue
        # Plans are made on the released piece, so each piece may hold one
        if {[lsearch -exact -index 2 $plans $key] >= 0} {
            error "eco2: [$inst getName] shares its row piece with another cell to swap"
        }
        set moves [plan_room $key $insts $index [$twin getWidth]]
        if {![llength $moves]} {
            error "eco2: no room for [$twin getName] in place of [$inst getName] in its row piece"
        }
        lappend plans [list $inst $twin $key $moves]
        set found 1
        break
    }
    if {!$found} {
        error "eco2: [$inst getName] lies in no row piece"
    }
}

# Edits, with the router noting each net whose pins move
set_global_routing_layer_adjustment $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    $::settings(routing_adjustment)
global_route -start_incremental

set changes [open $reports/eco2_changes.txt w]
puts $changes [format "%-44s %-24s %-24s %9s %9s" instance master_before master_after x_before x_after]
set touched [dict create]
set removed_fillers 0
foreach plan $plans {
    lassign $plan inst twin key moves
    set low [tcl::mathfunc::min {*}[dict values $moves] [[$inst getBBox] xMin]]
    set high [[$inst getBBox] xMax]
    dict for {moved x} $moves {
        set width [expr {$moved eq $inst ? [$twin getWidth] : [[$moved getMaster] getWidth]}]
        set low [expr {min($low, $x, [[$moved getBBox] xMin])}]
        set high [expr {max($high, $x + $width, [[$moved getBBox] xMax])}]
    }

    # Fillers in the way are taken out and the sites filled again once the cells stand
    foreach filler [expr {[dict exists $fillers $key] ? [dict get $fillers $key] : {}}] {
        set box [$filler getBBox]
        if {[$box xMax] <= $low || [$box xMin] >= $high} continue
        puts $changes [format "%-44s %-24s %-24s %9.3f %9s" [$filler getName] [[$filler getMaster] getName] removed \
            [micron [$box xMin]] -]
        odb::dbInst_destroy $filler
        incr removed_fillers
    }

    dict for {moved x} $moves {
        set before [[$moved getMaster] getName]
        set old_x [[$moved getBBox] xMin]
        if {$moved eq $inst && ![$inst swapMaster $twin]} {
            error "eco2: [$inst getName] cannot be made [$twin getName]"
        }
        lassign [$moved getLocation] location_x location_y
        $moved setLocation [expr {$location_x + $x - $old_x}] $location_y
        puts $changes [format "%-44s %-24s %-24s %9.3f %9.3f" [$moved getName] $before [[$moved getMaster] getName] \
            [micron $old_x] [micron $x]]
        foreach iterm [$moved getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
check_overflow
detailed_route -bottom_routing_layer $::settings(min_signal_layer) -top_routing_layer $::settings(max_signal_layer) \
    -output_drc $reports/final_drc.rpt -verbose 1

# Fill
filler_placement -prefix ECO2_FILLER_ $::settings(filler_masters)
global_connect
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $changes [format "%-44s %-24s %-24s %9s %9.3f" [$inst getName] added [[$inst getMaster] getName] - [micron $x]]
    }
}
close $changes

# Nothing else placed may change
set changed [dict create]
foreach plan $plans {
    dict for {moved x} [lindex $plan 3] { dict set changed [$moved getName] 1 }
}
set other_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name]} {
        if {[dict get $placed $name] ne $now && ![dict exists $changed $name]} {
            puts "eco2: $name was [dict get $placed $name], is $now"
            incr other_changes
        }
        dict unset placed $name
    } elseif {![string match ECO2_FILLER_* $name]} {
        puts "eco2: $name was added"
        incr other_changes
    }
}
set removed [expr {[dict size $placed] - $removed_fillers}]
if {$other_changes || $removed} {
    error "eco2: $other_changes instances changed and $removed removed beyond the plan"
}

# Routed, open-free, and no short gate left at an open edge
set markers 0
if {[file exists $reports/final_drc.rpt]} {
    set channel [open $reports/final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers} {
    error "eco2: detailed route left $markers violations, see $reports/final_drc.rpt"
}
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco2: [$net getName] has no wire"
    }
}
set left_exposed [edge_row_cells [dict keys $swaps]]
if {[llength $left_exposed]} {
    error "eco2: [llength $left_exposed] cells still have a short first gate at a row's open edge"
}

set channel [open $reports/eco2_nets.txt w]
puts $channel [format "%-44s %6s %10s" net pins wire_um]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set length [expr {[$net getWire] eq "NULL" ? 0 : [micron [[$net getWire] getLength]]}]
    puts $channel [format "%-44s %6d %10.2f" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
}
close $channel

check_placement -verbose
check_macros
check_supply
save_stage final
write_verilog -remove_cells [list $::settings(tap_master) {*}$::settings(filler_masters)] $::build/final.v
puts "eco2: [llength $plans] cells made their x2 twin, [dict size $changed] instances moved or resized,\
    $removed_fillers fillers replaced, [dict size $touched] nets routed again"
