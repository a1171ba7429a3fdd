# Floorplan and scan targets of a placed tomintoul, run by OpenROAD on the flow's DEFs.
# FLOORPLAN_DEF is the first placement and PLACED_DEF the repaired one; every failed item prints FAIL.

source flow/settings.tcl

set failures 0
proc verdict {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

foreach name {TECH_LEF CELL_LEFS SRAM_LEF FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(FLOORPLAN_DEF) $::env(PLACED_DEF)] {
    if {![file readable $path]} {
        puts "FAIL setup: $path cannot be read"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::units}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set aspect $::settings(aspect_ratio)
verdict [expr {abs($die_ratio / $aspect - 1) <= 0.01 && abs($core_ratio / $aspect - 1) <= 0.01}] outline \
    [format "die %.3f x %.3f um (%.3f:1), core %.3f:1, wanted %.1f:1 within 1%%" \
        [um [$die dx]] [um [$die dy]] $die_ratio $core_ratio $aspect]
verdict [expr {abs([um [$core dx]] - $::settings(core_width)) < 1e-6 && abs([um [$core dy]] - $::settings(core_height)) < 1e-6}] \
    frozen [format "core %.3f x %.3f um, fixed at %.3f x %.3f um" \
        [um [$core dx]] [um [$core dy]] $::settings(core_width) $::settings(core_height)]

# Utilization at first placement
# The first placement is read as text, so that both layouts can be judged in one session.
set text [read [open $::env(FLOORPLAN_DEF)]]
set section [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set area 0.0
set counted 0
foreach {line name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $section] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        verdict 0 utilization "master $master of $name is not in the libraries"
        continue
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr counted
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
verdict [expr {$counted > 0 && abs($utilization - $::settings(utilization)) <= 0.02}] utilization \
    [format "%.3f of the core at first placement (%d instances), wanted %.2f within 0.02" \
        $utilization $counted $::settings(utilization)]

# SRAM columns, orientations and keep-outs
# Every block instance must stand in one of the outline's columns, west to east, with the column's
# master, turned and flush as its core edge wants.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [string map {\\ {}} [$inst getName]] $inst
    }
}
set halo [expr {round($::settings(sram_halo) * $units)}]
set blockages [$block getBlockages]
set rows [$block getRows]
set placed 0
set west ""
foreach column $::settings(sram_columns) {
    lassign $column name master edge
    if {![dict exists $blocks $name]} {
        verdict 0 srams "column $name is no block instance of the layout"
        continue
    }
    set inst [dict get $blocks $name]
    dict unset blocks $name
    incr placed
    set box [$inst getBBox]
    verdict [expr {[[$inst getMaster] getName] eq $master}] master "$name is a [[$inst getMaster] getName], wanted $master"
    if {![dict exists $::settings(sram_orient) $edge]} {
        verdict 0 edge "$name stands on edge $edge, which has no orientation"
        continue
    }
    set orient [dict get $::settings(sram_orient) $edge]
    verdict [expr {[$inst getOrient] eq $orient}] orientation "$name is [$inst getOrient], wanted $orient"
    set flush [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    verdict $flush edge "$name flush with the $edge core edge"
    if {$west ne ""} {
        verdict [expr {[$box xMin] > [lindex $west 1]}] order "$name east of [lindex $west 0]"
    }
    set west [list $name [$box xMin]]

    set covered 0
    foreach blockage $blockages {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= [$box xMin] - $halo && [$keepout yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$keepout xMax] >= [$box xMax] + $halo && [$keepout yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    set crossed 0
    foreach row $rows {
        set site [$row getBBox]
        if {[$site xMin] < [$box xMax] + $halo && [$site xMax] > [$box xMin] - $halo
            && [$site yMin] < [$box yMax] + $halo && [$site yMax] > [$box yMin] - $halo} {
            incr crossed
        }
    }
    verdict [expr {$covered && !$crossed}] keepout \
        [format "%s has a placement blockage and no row within %.2f um (%d rows cross)" $name [um $halo] $crossed]
}
verdict [expr {![dict size $blocks] && $placed == [llength $::settings(sram_columns)]}] srams [expr {[dict size $blocks]
    ? "block instances in no column: [join [dict keys $blocks] {, }]"
    : "$placed of [llength $::settings(sram_columns)] SRAM columns found"}]

# Pins by prefix and edge
set sides {}
foreach prefix $::settings(north_pins) { lappend sides $prefix north }
foreach prefix $::settings(south_pins) { lappend sides $prefix south }
foreach prefix $::settings(west_pins) { lappend sides $prefix west }
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} { set wanted $side }
    }
    set pins [$bterm getBPins]
    if {$wanted eq "" || [llength $pins] == 0} {
        lappend misplaced "$name (no side)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side ""
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {$side ne $wanted} {
                lappend misplaced "$name on $side, wanted $wanted"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $::settings(max_signal_layer)] getRoutingLevel]} {
                lappend misplaced "$name on $layer"
            }
        }
    }
    incr checked
}
verdict [expr {![llength $misplaced]}] pins \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 9]" : "$checked signal pins on their edges"}]

# Each group spread evenly, without gaps wider than twice its mean pitch
foreach {prefix side} $sides {
    set positions {}
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend positions [expr {$side in {north south} ? [$box xCenter] : [$box yCenter]}]
        }
    }
    set positions [lsort -integer $positions]
    if {[llength $positions] < 3} continue
    set mean [expr {double([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1)}]
    set widest 0
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        set widest [expr {max($widest, $high - $low)}]
    }
    verdict [expr {$widest <= 2 * $mean}] spread [format "%s pins: %d over %.1f um, widest gap %.2f um, mean pitch %.2f um" \
        $prefix [llength $positions] [um [expr {[lindex $positions end] - [lindex $positions 0]}]] [um $widest] [um $mean]]
}

# Routing layers
set top [[[$db getTech] findLayer $::settings(max_signal_layer)] getRoutingLevel]
verdict [expr {$top <= [[[$db getTech] findLayer M7] getRoutingLevel]}] layers \
    "signal routing is set to end on $::settings(max_signal_layer)"
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # Opcode 12 ends the wire; every other step reports the layer it stands on
    while {[set opcode [$decoder next]] != 12} {
        if {[[$decoder getLayer] getRoutingLevel] > $top} {
            incr high
            break
        }
    }
}
verdict [expr {$high == 0}] wires "$high signal nets have wires above $::settings(max_signal_layer)"

# Scan chains
# Each chain is followed from scan_in through SI and QN, and through any buffers or inverters that
# repair put on the way, until it reaches its scan_out.
proc next_link {net end depth} {
    if {[$end getNet] eq $net} {
        return end
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend buffers $inst
        }
    }
    if {$depth >= 8} {
        return ""
    }
    foreach inst $buffers {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set found [next_link [$other getNet] $end [expr {$depth + 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

# The first stage of the reset synchronizer takes rst_n, directly or through one buffer or inverter
proc from_reset_pin {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "rst_n"} { return 1 }
        }
        set inputs {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} { lappend inputs [$pin getNet] }
            }
        }
        if {[llength $inputs] != 1} { return 0 }
        set net [lindex $inputs 0]
    }
    return 0
}

set lengths {}
set seen 0
for {set chain 0} {$chain < $::settings(scan_chains)} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        verdict 0 chain "chain $chain has no ports"
        continue
    }
    set net [$start getNet]
    set length 0
    set closed 0
    set last ""
    while {$length <= 1000000} {
        set link [next_link $net $end 0]
        if {$link eq "end"} {
            set closed 1
            break
        }
        if {$link eq ""} break
        incr length
        set last $link
        set net [[$link findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    verdict $closed chain "chain $chain from scan_in\[$chain\] to scan_out\[$chain\] holds $length flops"
    if {$last ne ""} {
        verdict [expr {![from_reset_pin $last]}] chain_end "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr seen $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set balanced [expr {[llength $lengths] == $::settings(scan_chains)
    && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict $balanced balance "[llength $lengths] chains of [lsort -integer -unique $lengths] flops"
verdict [expr {$seen == $flops && $flops > 0}] coverage "$seen of $flops scan flops are on a chain"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
