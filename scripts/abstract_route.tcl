# Two instances of the abstract, routed from the pins of a top die

set failures 0

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc fail {message} {
    puts "FAIL abstract-route: $message"
    incr ::failures
}

proc stop {message} {
    fail $message
    exit 1
}

foreach name {DESIGN TECH_LEF CELL_LEFS PLATFORM_DIR ABSTRACT_LEF ABSTRACT_NETLIST ABSTRACT_WORK CHANNEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set design $::env(DESIGN)
set work $::env(ABSTRACT_WORK)
foreach path [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(ABSTRACT_LEF) $::env(ABSTRACT_NETLIST)] {
    if {![file readable $path]} {
        stop "$path cannot be read"
    }
}
file mkdir $work

# Technology, cells and the abstract
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(ABSTRACT_LEF)
} message]} {
    stop "reading the LEF: $message"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    stop "$::env(ABSTRACT_LEF) has no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]

# Block pins by edge, and the supply straps
set pins [dict create]
set straps [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set straps $name $shapes
        continue
    }
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes, not one"
        continue
    }
    lassign [lindex $shapes 0] layer xMin yMin xMax yMax
    set gaps [dict create west $xMin north [expr {$height - $yMax}] south $yMin east [expr {$width - $xMax}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {[dict get $gaps $side] != 0} {
        fail "pin $name does not touch the die edge ([expr {[dict get $gaps $side] / double($dbu)}] um from the $side edge)"
    }
    if {$side eq "east"} {
        fail "pin $name is on the east edge"
    }
    dict set pins $name [list $side {*}[lindex $shapes 0]]
}
foreach net {VDD VSS} {
    if {![dict exists $straps $net]} {
        stop "the abstract has no $net pin"
    }
    foreach shape [dict get $straps $net] {
        if {[lindex $shape 0] ne "M9"} {
            fail "$net has a shape on [lindex $shape 0], not M9"
        }
    }
}

# Block ports from the simulation netlist
# The netlist is read for its ports only. Read into the session, it would bring the block's cells with it.
set input [open $::env(ABSTRACT_NETLIST)]
set text [read $input]
close $input
if {![regexp "\\ymodule\\s+$design\\s*\\((.*?)\\yendmodule\\y" $text -> body]} {
    stop "$::env(ABSTRACT_NETLIST) has no module $design"
}
set ports {}
set bits {}
foreach {-> direction msb lsb port} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $body] {
    lappend ports [list $direction $msb $lsb $port]
    if {$msb eq ""} {
        lappend bits $port
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$port\[$bit\]"
        }
    }
}
foreach bit $bits {
    if {![dict exists $pins $bit]} {
        fail "port $bit of the netlist has no signal pin on an edge of the abstract"
    }
}
foreach name [dict keys $pins] {
    if {$name ni $bits} {
        fail "pin $name of the abstract is not a port of the netlist"
    }
}

# Top netlist
set instances {u_west u_east}
set declarations {}
set cells {}
set top_ports {}
foreach inst $instances {
    set connections {}
    foreach port $ports {
        lassign $port direction msb lsb name
        set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
        lappend declarations "  $direction $range${inst}_$name;"
        lappend top_ports ${inst}_$name
        lappend connections ".$name\(${inst}_$name\)"
    }
    lappend cells "  $design $inst ([join $connections {, }]);"
}
set top_netlist $work/abstract_top.v
set output [open $top_netlist w]
puts $output "module abstract_top ([join $top_ports {, }]);"
puts $output [join $declarations \n]
puts $output [join $cells \n]
puts $output "endmodule"
close $output
if {[catch {
    read_verilog $top_netlist
    link_design abstract_top
} message]} {
    stop "linking the top: $message"
}
set block [ord::get_db_block]

# Floorplan
# The channel between the instances carries the east instance's west pins only, because the
# block's east edge has none. The east instance's west pins come out on the die's west edge above
# the west instance, so the north margin is the wider.
set channel $::env(CHANNEL)
set margin 10.8
set north_margin 21.6
if {abs($channel / 0.432 - round($channel / 0.432)) > 1e-6} {
    stop "the channel of $channel um is not a multiple of 0.432 um"
}
set micron [expr {double($dbu)}]
set origin_y [expr {round($margin * $micron)}]
set origins [dict create u_west [expr {round($margin * $micron)}] \
    u_east [expr {round(($margin + $channel) * $micron) + $width}]]
set die_width [expr {[dict get $origins u_east] + $width + round($margin * $micron)}]
set west_pins_low [tcl::mathfunc::min {*}[lmap {name pin} $pins { expr {[lindex $pin 0] eq "west" ? [lindex $pin 3] : $height} }]]
set west_pins_high [tcl::mathfunc::max {*}[lmap {name pin} $pins { expr {[lindex $pin 0] eq "west" ? [lindex $pin 5] : 0} }]]
set track [[$tech findLayer M4] getPitch]
set raise [expr {int(ceil(double($height - $west_pins_low + round(2.16 * $micron)) / $track)) * $track}]
# The raised pins of an outline whose west pins stand high need more than the north margin.
set die_height [expr {max($origin_y + $height + round($north_margin * $micron),
    $origin_y + $west_pins_high + $raise + round($margin * $micron))}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach inst $instances {
    place_inst -name $inst -origin [list [expr {[dict get $origins $inst] / $micron}] [expr {$origin_y / $micron}]] \
        -orientation R0 -status FIRM
}

# Top pins
# Each top pin is the block pin's shape moved onto the die edge. The east instance's west pins are
# raised clear of the west instance, on the M4 track pitch.
proc top_pin {name layer xMin yMin xMax yMax} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "the top has no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $xMin $yMin $xMax $yMax
    $bpin setPlacementStatus PLACED
}
dict for {inst x} $origins {
    dict for {name pin} $pins {
        lassign $pin side layer xMin yMin xMax yMax
        switch $side {
            west {
                set lift [expr {$inst eq "u_east" ? $raise : 0}]
                top_pin ${inst}_$name $layer 0 [expr {$origin_y + $yMin + $lift}] \
                    [expr {$xMax - $xMin}] [expr {$origin_y + $yMax + $lift}]
            }
            north {
                top_pin ${inst}_$name $layer [expr {$x + $xMin}] [expr {$die_height - ($yMax - $yMin)}] \
                    [expr {$x + $xMax}] $die_height
            }
            south {
                top_pin ${inst}_$name $layer [expr {$x + $xMin}] 0 [expr {$x + $xMax}] [expr {$yMax - $yMin}]
            }
            east {
                top_pin ${inst}_$name $layer [expr {$die_width - ($xMax - $xMin)}] [expr {$origin_y + $yMin}] \
                    $die_width [expr {$origin_y + $yMax}]
            }
        }
    }
}
if {$origin_y + $height - $west_pins_low + $raise > $die_height} {
    stop "the raised west pins of u_east do not fit on the die"
}

# Supply grid
# M9 straps lie over the block's supply pins, with their widths and centres, and run out to two
# M8 straps of each net in the south and north margins. The straps are drawn and pdngen adds
# the vias.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {net layer xMin yMin xMax yMax} {
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $xMin $yMin $xMax $yMax STRIPE
}
set strap_width [expr {round(1.6 * $micron)}]
set strap_step [expr {round(2.6 * $micron)}]
set south_strap [expr {round(2.16 * $micron)}]
set north_strap [expr {$die_height - round(2.16 * $micron) - $strap_width - $strap_step}]
foreach net {VSS VDD} offset [list 0 $strap_step] {
    strap $net M8 0 [expr {$south_strap + $offset}] $die_width [expr {$south_strap + $offset + $strap_width}]
    strap $net M8 0 [expr {$north_strap + $offset}] $die_width [expr {$north_strap + $offset + $strap_width}]
    dict for {inst x} $origins {
        foreach shape [dict get $straps $net] {
            lassign $shape layer xMin yMin xMax yMax
            strap $net M9 [expr {$x + $xMin}] $south_strap [expr {$x + $xMax}] [expr {$north_strap + $strap_step + $strap_width}]
        }
    }
}
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# Routing
set_routing_layers -signal M2-M7
# A global route that overflows is routed again with the overflow, so that the detailed router
# names the pins it cannot reach.
if {[catch {global_route} message]} {
    fail "global route overflows: $message"
    if {[catch {global_route -allow_congestion} message]} {
        stop "global route: $message"
    }
}
set drc_report $work/drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7} message]} {
    stop "detailed route: $message"
}
write_def $work/abstract_top.def

# Pin shapes of the top, by net
proc box_touches {a b} {
    lassign $a layerA xMinA yMinA xMaxA yMaxA
    lassign $b layerB xMinB yMinB xMaxB yMaxB
    expr {$layerA eq $layerB && $xMinA <= $xMaxB && $xMinB <= $xMaxA && $yMinA <= $yMaxB && $yMinB <= $yMaxA}
}
set net_pins [dict create]
set inst_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend net_pins [[$bterm getNet] getName] [list [$bterm getName] \
                [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}
foreach inst $instances {
    set x [dict get $origins $inst]
    foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![dict exists $pins $name]} continue
        lassign [dict get $pins $name] side layer xMin yMin xMax yMax
        set shape [list $layer [expr {$x + $xMin}] [expr {$origin_y + $yMin}] [expr {$x + $xMax}] [expr {$origin_y + $yMax}]]
        dict lappend net_pins [$net getName] [list $inst/$name $shape]
        dict lappend inst_pins $inst [list $name $shape]
    }
}

# Routed nets and unreached pins
# The wires of a net are joined where they touch on a layer or share a via. A pin is reached when
# a wire touches it, and a net is routed when one group of wires reaches all its pins.
proc root {node} {
    upvar 1 group group
    while {[lindex $group $node] != $node} {
        set node [lindex $group $node]
    }
    return $node
}
set signal_nets 0
set routed 0
set unreached 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set nodes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] eq "ROUTING"} {
                            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                lappend nodes $boxes
            }
        }
    }
    set group {}
    set count [llength $nodes]
    for {set node 0} {$node < $count} {incr node} {
        lappend group $node
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            foreach a [lindex $nodes $first] {
                foreach b [lindex $nodes $second] {
                    if {[box_touches $a $b]} {
                        lset group [root $second] [root $first]
                        break
                    }
                }
            }
        }
    }
    set reached {}
    set terms [expr {[dict exists $net_pins [$net getName]] ? [dict get $net_pins [$net getName]] : {}}]
    foreach term $terms {
        lassign $term name pin
        set hit ""
        for {set node 0} {$node < $count && $hit eq ""} {incr node} {
            foreach box [lindex $nodes $node] {
                if {[box_touches $box $pin]} {
                    set hit [root $node]
                    break
                }
            }
        }
        if {$hit eq ""} {
            fail "pin $name of net [$net getName] is not reached by the router"
            incr unreached
        }
        lappend reached $hit
    }
    if {[llength $terms] == 2 && [lindex $reached 0] ne "" && [lindex $reached 0] eq [lindex $reached 1]} {
        incr routed
    } elseif {[llength $terms] != 2} {
        fail "net [$net getName] has [llength $terms] pins, not two"
    } elseif {[lindex $reached 0] ne "" && [lindex $reached 1] ne ""} {
        fail "net [$net getName] is open between its two pins"
    }
}

# Markers of the detailed router
# A marker whose sources name an instance lies against that instance's obstruction. It is listed
# with the pin of the instance nearest to it on any layer, within 1 um.
set markers 0
set obstruction_markers 0
set input [open $drc_report]
set lines [split [string trimright [read $input] \n] \n]
close $input
if {[llength $lines] % 3 != 0} {
    stop "$drc_report has [llength $lines] lines, not three for each marker"
}
foreach {type sources place} $lines {
    if {![regexp {^violation type: (.+)$} $type -> rule]
            || ![regexp {^\s*srcs:(.*)$} $sources -> names]
            || ![regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                $place -> xMin yMin xMax yMax layer]} {
        stop "cannot read the marker in $drc_report: $type / $sources / $place"
    }
    incr markers
    set against [lmap source $names { expr {[regexp {^inst:(.+)$} $source -> inst] ? $inst : [continue]} }]
    if {[llength $against] > 0} {
        incr obstruction_markers
    }
    foreach inst $against {
        set marker [list $layer {*}[lmap value [list $xMin $yMin $xMax $yMax] { expr {round($value * $micron)} }]]
        set nearest "no pin"
        set best [expr {round(1.0 * $micron)}]
        foreach pin [expr {[dict exists $inst_pins $inst] ? [dict get $inst_pins $inst] : {}}] {
            lassign $pin name shape
            lassign $shape pinLayer pinXMin pinYMin pinXMax pinYMax
            set distance [expr {max(0, max($pinXMin, [lindex $marker 1]) - min($pinXMax, [lindex $marker 3]),
                max($pinYMin, [lindex $marker 2]) - min($pinYMax, [lindex $marker 4]))}]
            if {$distance < $best} {
                set best $distance
                set nearest "pin $name"
            }
        }
        fail "$rule on $layer at ($xMin, $yMin) - ($xMax, $yMax) against the obstruction of $inst, at $nearest"
    }
}

# Supply pins joined to the top grid
# A block strap is joined when a top M9 strap of its net has its width and centre, covers it and
# holds a via to M8.
set joined [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
    set top_straps {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend top_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst $instances {
        set x [dict get $origins $inst]
        set iterm [[$block findInst $inst] findITerm $net]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            fail "$inst/$net is not connected to the top's $net"
            continue
        }
        foreach shape [dict get $straps $net] {
            lassign $shape layer xMin yMin xMax yMax
            set found 0
            foreach top $top_straps {
                lassign $top topXMin topYMin topXMax topYMax
                if {$topXMin != $x + $xMin || $topXMax != $x + $xMax
                        || $topYMin > $origin_y + $yMin || $topYMax < $origin_y + $yMax} continue
                foreach via $vias {
                    lassign $via viaXMin viaYMin viaXMax viaYMax
                    if {$viaXMin >= $topXMin && $viaXMax <= $topXMax && $viaYMin >= $topYMin && $viaYMax <= $topYMax} {
                        set found 1
                        break
                    }
                }
            }
            if {$found} {
                dict incr joined $net
            } else {
                fail "$net pin of $inst at x = [expr {($x + ($xMin + $xMax) / 2) / $micron}] um is not joined to the top grid"
            }
        }
    }
}

# Figures
set supply_pins [dict create]
foreach net {VDD VSS} {
    dict set supply_pins $net [expr {[llength $instances] * [llength [dict get $straps $net]]}]
}
figure instances [llength $instances]
figure die_size "[expr {$die_width / $micron}] x [expr {$die_height / $micron}] um"
figure instance_origins "u_west ([expr {[dict get $origins u_west] / $micron}], [expr {$origin_y / $micron}]), u_east ([expr {[dict get $origins u_east] / $micron}], [expr {$origin_y / $micron}]) um"
figure channel_width "$channel um"
set top_pins 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0} {
        incr top_pins
    }
}
figure top_pins $top_pins
figure nets $signal_nets
figure nets_routed $routed
figure unreached_pins $unreached
figure drc_markers $markers
figure obstruction_markers $obstruction_markers
foreach net {VDD VSS} {
    figure supply_pins_joined_$net "[dict get $joined $net] of [dict get $supply_pins $net]"
}

if {$routed != $signal_nets} {
    fail "[expr {$signal_nets - $routed}] of $signal_nets nets are not routed"
}
if {$markers > 0} {
    fail "the detailed router left $markers markers"
}
if {$failures > 0} {
    exit 1
}
puts "abstract-route: every pin reached, no marker, every supply pin joined"
