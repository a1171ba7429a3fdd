# Clock trunk to the centre of the strip, balanced tree from there, SRAM clocks on the register tree

source flow/setup.tcl
source flow/scan.tcl
load_stage 5_place
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]

# SRAM clocks
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers, so
# their clock pins stay off the net until the register tree stands.
set sram_clocks {}
foreach column [sram_columns] {
    set iterm [[dict get $column inst] findITerm $::settings(sram_clock_pin)]
    $iterm disconnect
    lappend sram_clocks $iterm
}

# Trunk
# Buffers carry clk from its west pin east along the pin's height, above the coefficient SRAMs,
# and then down to the centre of the core, where the tree starts.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set start_x [expr {[micron [$core xMin]] + 1.0}]
set start_y [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set centre_x [micron [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [micron [expr {([$core yMin] + [$core yMax]) / 2}]]
set across [expr {$centre_x - $start_x}]
set length [expr {$across + abs($start_y - $centre_y)}]
set steps [expr {int(ceil($length / $::settings(clock_trunk_step)))}]
set stations [list [list $start_x $start_y]]
for {set step 1} {$step <= $steps} {incr step} {
    set distance [expr {$step * $length / $steps}]
    if {$distance <= $across} {
        lappend stations [list [expr {$start_x + $distance}] $start_y]
    } else {
        set down [expr {$distance - $across}]
        lappend stations [list $centre_x [expr {$start_y > $centre_y ? $start_y - $down : $start_y + $down}]]
    }
}
set net clk
set trunk {}
foreach station $stations {
    set buffer [insert_buffer -buffer_cell $::settings(clock_trunk_buffer) -net $net -location $station \
        -buffer_name clock_trunk_[llength $trunk] -net_name clock_trunk_[llength $trunk]]
    lappend trunk [$block findInst [get_full_name $buffer]]
    set net [[[lindex $trunk end] findITerm Y] getNet]
    set net [$net getName]
}
place_detailed
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk { $inst getName }]]
puts [format "clock trunk: %d buffers over %.1f um to %s at (%.1f, %.1f)" \
    [llength $trunk] $length $net $centre_x $centre_y]

# Tree
# Built from the clock, the tree keeps the fixed trunk, starts from its end and balances the gated
# branches against the rest. Given the trunk's end and the gated nets by name, the builder made
# a tree for each apart, with 231 ps of skew between them.
set trunk_places [lmap inst $trunk { list [$inst getName] [$inst getLocation] }]
clock_tree_synthesis -root_buf $::settings(clock_trunk_buffer) -buf_list $::settings(clock_buffers) \
    -max_skew $::settings(clock_max_skew)
foreach place $trunk_places {
    lassign $place name location
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $location} {
        error "clock trunk buffer $name was moved or removed by the tree builder"
    }
}

# SRAM clocks on the register tree
# Each SRAM takes the clock from a buffer of its own beside the nearest leaf of the ungated tree,
# of the same cell and on the same input net, so it is clocked with that leaf's registers. Hung
# on the leaf net itself, its pin slowed that leaf's edges past the clock slew limit.
# A leaf below a clock gate is never taken, because the SRAM would lose the edges that the gate
# holds back. The gate can sit several buffers up, so each leaf's drivers are followed to clk.
proc below_clock_gate {inst} {
    while 1 {
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "clock leaf [$inst getName] is driven through [$driver getName] ($master)"
        }
        set inst $driver
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    foreach iterm [$output getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            if {![below_clock_gate $inst]} {
                lappend leaves $inst
            }
            break
        }
    }
}
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set nearest Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }
    if {$best eq "NULL"} {
        error "no register leaf of the clock tree found"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s from %s beside %s, %.1f um away" [[$iterm getInst] getName] \
        [$buffer getName] [$best getName] [micron $nearest]]
    incr index
}
source flow/sram_hold.tcl

# Scan chains again, now by clock leaf
restitch_scan_chains $::settings(scan_chains)

global_connect
place_detailed
check_placement -verbose

# Constraints again, now with the propagated clock and the port budgets from its mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
check_constrained
estimate_parasitics -placement
report_clock_skew -digits 1
file mkdir $::build/reports
report_port_arrivals $::build/reports/6_1_tree_arrivals.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 6_1_tree
