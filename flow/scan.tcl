# Scan flops and chains, by odb edits; the layout tools insert no scan of their own

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The twin has more pins than the plain flop, which dbInst swapMaster refuses, so the instance
# is made anew under its own name with the same nets.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

# Plain flops become their scan twins with SE on scan_en. The ASAP7 twins have only QN, as
# the plain flops here do, so D and QN keep their nets.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            if {$twin eq "NULL"} {
                error "no scan twin for $name"
            }
            set flop [replace_master $inst $twin]
            [$flop findITerm SE] connect $scan_enable
            incr swapped
        } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
            error "flop [$inst getName] ($name) has no scan twin"
        }
    }
    puts "swap_scan_flops: $swapped flops swapped"
    return $swapped
}

# A flop whose D comes from rst_n, directly or through one buffer or inverter, is the first stage
# of the reset synchronizer, which must not drive a scan output.
proc is_reset_first_stage {inst} {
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

# Remove a net that drives nothing any more, with the tie cell or buffers that fed it
proc prune_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set next NULL
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} { return }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Chains by location: the flops are cut into equal bands by height, and each chain runs east
# through the lower half of its band and back west through the upper half, so both of its
# ends lie near the scan pins on the west edge.
proc stitch_scan_chains {count} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [lrange $flops $start [expr {$end - 1}]]
        set half [expr {[llength $band] / 2}]
        set outbound [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set inbound [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap item [concat $outbound $inbound] { lindex $item 0 }]
        if {[is_reset_first_stage [lindex $order end]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            prune_net $tied
        }
        $bterm connect $net

        lappend lengths [llength $order]
        set start $end
    }
    puts "stitch_scan_chains: $total flops in chains of [lsort -integer -unique $lengths]"
    return $lengths
}

# Split {object x y} items in halves across their longer spread until no group holds more than size
proc cluster_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [cluster_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [cluster_by_location [lrange $sorted $half end] $size]
}

# Loads of a net behind any buffers and inverters on it, which are removed with their nets.
# Timing-driven placement may have put inverter pairs there, clock inverters (CKINVDC) among
# them, so a load behind an odd number of them is an error.
proc strip_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {^(BUF|INV|CKINVDC)} [$master getName] -> kind]} {
            set output [[$inst findITerm Y] getNet]
            $iterm disconnect
            odb::dbInst_destroy $inst
            lappend loads {*}[strip_buffers $output [expr {$inverted ^ ($kind ne "BUF")}]]
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# scan_en is distributed by a tree of its own: clusters of loads by location, each driven by
# a buffer at its centre, and so on up to one buffer under the port. With the top level on the
# port's own net, its weak driver across the die had repairs on global routes chain six buffers
# there, past the tree's depth. Buffers that earlier repairs put on the net are taken out
# first. The tree is kept from later repairs, which rebuilt it into long chains of buffers, but
# the port's own net is left to them.
proc buffer_scan_enable {leaf_cell cell fanout} {
    set net [port_net scan_en]
    set loads [strip_buffers $net]
    foreach iterm $loads {
        if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
    }
    set level 0
    set buffers {}
    while {[llength [$net getITerms]] > 1} {
        set items {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        set index 0
        foreach group [cluster_by_location $items $fanout] {
            set x [micron [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]]
            set y [micron [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]]
            set pins [get_pins [lmap item $group { lindex $item 0 }]]
            lappend buffers [insert_buffer -buffer_cell [expr {$level ? $cell : $leaf_cell}] -load_pins $pins \
                -location [list $x $y] -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index]
            incr index
        }
        incr level
    }
    set_dont_touch $buffers
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
    puts "buffer_scan_enable: [llength $loads] loads under $level levels of buffers"
}

# scan_en reaches every load through buffers alone, none of which drives more than fanout
proc check_scan_enable {fanout depth} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set nets [list $net]
    set loads 0
    set widest 0
    for {set level 0} {[llength $nets]} {incr level} {
        if {$level > $depth} {
            error "scan_en tree is deeper than $depth levels"
        }
        set next {}
        foreach net $nets {
            set count 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr count
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[$master isSequential] || [[$iterm getMTerm] getName] in {SE}} {
                    incr loads
                } else {
                    error "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] through logic"
                }
            }
            set widest [expr {max($widest, $count)}]
        }
        set nets $next
    }
    if {$widest > $fanout} {
        error "a net of the scan_en tree drives $widest loads, over $fanout"
    }
    puts "check_scan_enable: $loads loads, $level levels, fanout up to $widest"
}

# Net that the chain's first flop takes from scan_in, behind the port's buffers
proc scan_head_net {chain} {
    set net [port_net "scan_in\[$chain\]"]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            return $net
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
}

# Pin that takes the chain's last flop to scan_out: the port buffer's input, or the port itself
proc scan_tail_pin {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $bterm
}

# Order the flops of a group by nearest neighbour, starting from the one closest to x y
proc nearest_path {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set nearest Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        lassign [lrange $item 1 2] x y
    }
    return $order
}

# Chains by clock leaf, behind the clock tree. The flops of one leaf net (under one buffer, so
# under one clock gate too) are linked in a row, and a link between flops of two leaves, which
# takes their skew, is the exception. The leaves are cut into equal bands by the height of
# their centres, splitting one leaf at each cut, and each chain visits the leaves of the lower
# half of its band eastwards and those of the upper half westwards, so both of its ends lie
# near the scan pins. The placement-time chains are taken out first, with the buffers that
# repairs put on their links.
proc restitch_scan_chains {count} {
    set block [ord::get_db_block]

    # Leaves
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set groups {}
    dict for {name flops} $leaves {
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops]}]
        lappend groups [list $name $y [lsort -integer -index 2 $flops]]
    }
    set flops {}
    foreach group [lsort -real -index 1 $groups] {
        foreach flop [lindex $group 2] {
            lappend flops [list {*}$flop [lindex $group 0]]
        }
    }

    # Old chains out
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend heads [scan_head_net $chain]
        lappend tails [scan_tail_pin $chain]
    }
    set old {}
    foreach flop $flops {
        set iterm [[lindex $flop 0] findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            lappend old [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    foreach pin $tails {
        if {[$pin getNet] ne "NULL"} {
            lappend old [[$pin getNet] getName]
            $pin disconnect
        }
    }

    # New chains
    set total [llength $flops]
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [lrange $flops $start [expr {$end - 1}]]
        set parts [dict create]
        foreach flop $band {
            dict lappend parts [lindex $flop 3] [lrange $flop 0 2]
        }
        set pieces {}
        dict for {name members} $parts {
            set x [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
            lappend pieces [list $members $x $y]
        }
        set pieces [lsort -real -index 2 $pieces]
        set half [expr {[llength $band] / 2}]
        set outbound {}
        set inbound {}
        set seen 0
        foreach piece $pieces {
            if {$seen < $half} {
                lappend outbound $piece
            } else {
                lappend inbound $piece
            }
            incr seen [llength [lindex $piece 0]]
        }
        set route [concat [lsort -real -index 1 $outbound] [lsort -real -decreasing -index 1 $inbound]]
        set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set x [$pin xMin]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set order {}
        foreach piece $route {
            set path [nearest_path [lindex $piece 0] $x $y]
            lappend order {*}$path
            lassign [[lindex $path end] getLocation] x y
        }
        if {[is_reset_first_stage [lindex $order end]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set net [lindex $heads $chain]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set pin [lindex $tails $chain]
        $pin connect $net

        lappend lengths [llength $order]
        set start $end
    }

    # Links left driving nothing
    foreach name [lsort -unique $old] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            prune_net $net
        }
    }
    puts "restitch_scan_chains: $total flops of [dict size $leaves] clock leaves in chains of [lsort -integer -unique $lengths]"
    return $lengths
}
