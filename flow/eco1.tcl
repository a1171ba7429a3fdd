# ECO 1 on the routed release 1.1 block: the header check takes 1 <= K <= the table's count in
# place of K == count, built from spare cells, with only the changed nets routed again

source flow/setup.tcl
read_timing_libraries
read_db $::env(ECO_START)
set_wire_values
set_routing_layers -signal $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    -clock $::settings(min_clock_layer)-$::settings(max_signal_layer)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
file mkdir $::build/reports
set block [ord::get_db_block]

# Every instance as routed in release 1.1
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by the names that the RTL gives them. The database escapes brackets, and synthesis
# appends the flop's kind after a dollar sign.
proc register {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {$inst_name eq $escaped || [string first "$escaped\$_" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_register {inst} {
    expr {[[$inst getMaster] isSequential]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set check [register u_unpacker.header_checked]
set table [register u_coef_mem.use_table]
for {set bit 0} {$bit < 7} {incr bit} {
    set count_n($bit) [pin_net [register u_unpacker.head_data\[[expr {12 + $bit}]\]] QN]
    set entry0_n($bit) [pin_net [register u_coef_mem.bundles\[0\]\[$bit\]] QN]
    set entry1_n($bit) [pin_net [register u_coef_mem.bundles\[1\]\[$bit\]] QN]
}

# The check's logic cone, from its D pin back to the registers
set cone [dict create]
set frontier [list [pin_net $check D]]
for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
        set inst [driver $net]
        if {$inst eq "NULL" || [is_register $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
    }
    set frontier $next
}
puts "eco1: the header check's cone holds [dict size $cone] cells"

# The table count of the use pointer (U) and the equality of each bit (e), found in the cone
proc inputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output net"
}

set terms {}
for {set bit 0} {$bit < 7} {incr bit} {
    set muxes [dict values [dict filter $cone script {name inst} {
        set nets [inputs_of $inst]
        expr {$entry0_n($bit) in $nets && $entry1_n($bit) in $nets}
    }]]
    if {[llength $muxes] != 1} {
        error "bit $bit: [llength $muxes] cells of the cone select the table's count"
    }
    set count($bit) [output_of [lindex $muxes 0]]
    set compares [dict values [dict filter $cone script {name inst} {
        expr {$count($bit) in [inputs_of $inst]}
    }]]
    if {[llength $compares] != 1} {
        error "bit $bit: [llength $compares] cells of the cone compare the table's count"
    }
    set equal($bit) [output_of [lindex $compares 0]]
    foreach iterm [$equal($bit) getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $cone [$load getName]] || ![string match AND* [[$load getMaster] getName]]} {
            error "bit $bit: the equality also drives [$load getName], which is not an AND of the check"
        }
        lappend terms [list $bit $iterm]
    }
}
puts "eco1: [llength $terms] equality terms on [llength [lsort -unique [lmap term $terms { [[lindex $term 1] getInst] getName }]]] AND cells"

# Values of the cone, from the Liberty functions of its cells. The evaluation stops at the registers
# given, and fails at any other register or an unknown net.
proc evaluate {net values} {
    upvar $values known
    set name [$net getName]
    if {[info exists known($name)]} { return $known($name) }
    set inst [driver $net]
    if {$inst eq "NULL" || [is_register $inst]} {
        error "evaluation of $name reaches [expr {$inst eq "NULL" ? "no driver" : [$inst getName]}]"
    }
    set master [[$inst getMaster] getName]
    set function {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set function [get_property [lindex [get_lib_pins $master/[[$iterm getMTerm] getName]] 0] function]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pins([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] known]
        }
    }
    set expression [regsub -all {\m([A-Z][A-Z0-9]*)\M} [string map {* && + ||} $function] {$pins(\1)}]
    set known($name) [expr "($expression) ? 1 : 0"]
    return $known($name)
}

# U must be the use pointer's table count and e its equality with K, in that polarity
for {set bit 0} {$bit < 7} {incr bit} {
    for {set case 0} {$case < 16} {incr case} {
        lassign [list [expr {$case & 1}] [expr {($case >> 1) & 1}] [expr {($case >> 2) & 1}] [expr {($case >> 3) & 1}]] \
            use entry0 entry1 k
        array unset values
        set values([[pin_net $table QN] getName]) [expr {!$use}]
        set values([$entry0_n($bit) getName]) [expr {!$entry0}]
        set values([$entry1_n($bit) getName]) [expr {!$entry1}]
        set values([$count_n($bit) getName]) [expr {!$k}]
        set u [expr {$use ? $entry1 : $entry0}]
        if {[evaluate $count($bit) values] != $u || [evaluate $equal($bit) values] != ($k == $u)} {
            error "bit $bit: the cone's count or equality is not what the ECO expects (case $case)"
        }
    }
}
puts "eco1: table count and equality of all 7 bits evaluated in all 16 cases"

# New logic
# le: K <= U as a carry chain from bit 0, c(i+1) = e(i) c(i) + U(i) !K(i), with c(0) = 1
# nz: K != 0, from the inverted register outputs
set gates {
    c1n  nor  {A nK0 B U0}
    e1n  inv  {A e1}
    g1n  nand {A nK1 B U1}
    c2   oai  {A1 c1n A2 e1n B g1n}
    c3   mux  {A1 e2 A2 c2 B1 U2 B2 nK2}
    c4   mux  {A1 e3 A2 c3 B1 U3 B2 nK3}
    c5   mux  {A1 e4 A2 c4 B1 U4 B2 nK4}
    c6   mux  {A1 e5 A2 c5 B1 U5 B2 nK5}
    c6n  inv  {A c6}
    e6n  inv  {A e6}
    g6n  nand {A nK6 B U6}
    le   oai  {A1 c6n A2 e6n B g6n}
    k01  nand {A nK0 B nK1}
    k23  nand {A nK2 B nK3}
    k45  aoi  {A1 nK4 A2 nK5}
    z03  nor  {A k01 B k23}
    k6   inv  {A nK6}
    z46  nor  {A k45 B k6}
    nz   aoi  {A1 z03 A2 z46}
}
set functions {
    nand {!($A && $B)}
    nor  {!($A || $B)}
    aoi  {!($A1 && $A2 || $B)}
    oai  {!(($A1 || $A2) && $B)}
    mux  {$A1 && $A2 || $B1 && $B2}
    inv  {!$A}
}

# The new logic alone, for every K and U: pins left on the tie read 0
for {set k 0} {$k < 128} {incr k} {
    for {set u 0} {$u < 128} {incr u} {
        array unset signal
        for {set bit 0} {$bit < 7} {incr bit} {
            set signal(nK$bit) [expr {!(($k >> $bit) & 1)}]
            set signal(U$bit) [expr {($u >> $bit) & 1}]
            set signal(e$bit) [expr {(($k ^ $u) >> $bit & 1) == 0}]
        }
        foreach {name role pins} $gates {
            foreach pin {A B A1 A2 B1 B2} { set $pin 0 }
            dict for {pin source} $pins { set $pin $signal($source) }
            set signal($name) [expr [dict get $functions $role] ? 1 : 0]
        }
        if {($signal(le) && $signal(nz)) != ($k >= 1 && $k <= $u)} {
            error "the new logic gives [expr {$signal(le) && $signal(nz)}] for K $k, U $u"
        }
    }
}
puts "eco1: the new logic gives 1 <= K <= U for all 16384 pairs"

# Spare cells
# Groups are found by their tie cells. A spare is free while every input is on its tie net and
# its output is open.
set slots [dict create]
set roles {nand nand nor nor aoi aoi oai oai mux mux inv inv1 inv inv2 inv inv4}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} continue
    set low [$block findNet spare_${group}_low]
    if {$low eq "NULL"} {
        error "spare group $group has no tie net"
    }
    foreach {role name} $roles {
        set spare [$block findInst spare_${group}_$name]
        if {$spare eq "NULL"} {
            error "spare group $group has no $name cell"
        }
        set free 1
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $low} { set free 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
        }
        if {$free} {
            dict lappend slots $role $spare
        }
    }
}
foreach role {nand nor aoi oai mux inv} {
    puts "eco1: [llength [dict get $slots $role]] free spare $role cells"
}

# Where each signal comes from
set check_and [driver [pin_net $check D]]
for {set bit 0} {$bit < 7} {incr bit} {
    set origin_of(nK$bit) [center [register u_unpacker.head_data\[[expr {12 + $bit}]\]]]
    set origin_of(U$bit) [center [driver $count($bit)]]
    set origin_of(e$bit) [center [driver $equal($bit)]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spares are first taken nearest the check, then moved or swapped one at a time while that
# shortens the sum of the new connections, measured from driver to load
proc wire_estimate {placement} {
    global gates origin_of terms
    set total 0
    foreach {name role pins} $gates {
        set here [center [dict get $placement $name]]
        dict for {pin signal} $pins {
            set from [expr {[dict exists $placement $signal] ? [center [dict get $placement $signal]] : $origin_of($signal)}]
            incr total [distance $from $here]
        }
    }
    foreach term $terms {
        set load [center [[lindex $term 1] getInst]]
        incr total [expr {[distance [center [dict get $placement le]] $load] + [distance [center [dict get $placement nz]] $load]}]
    }
    return $total
}

set origin [center $check_and]
set placement [dict create]
foreach {name role pins} $gates {
    set free [lsort -integer -index 1 [lmap spare [dict get $slots $role] { list $spare [distance [center $spare] $origin] }]]
    if {![llength $free]} {
        error "no free spare $role cell for $name"
    }
    set spare [lindex $free 0 0]
    dict set placement $name $spare
    dict set slots $role [lsearch -all -inline -not -exact [dict get $slots $role] $spare]
}
set cost [wire_estimate $placement]
puts [format "eco1: nearest spares, %.1f um of new connections" [micron $cost]]
set improved 1
while {$improved} {
    set improved 0
    foreach {name role pins} $gates {
        set current [dict get $placement $name]
        set options [dict get $slots $role]
        foreach {other other_role other_pins} $gates {
            if {$other ne $name && $other_role eq $role} { lappend options [dict get $placement $other] }
        }
        foreach spare $options {
            set trial $placement
            dict for {gate cell} $placement {
                if {$cell eq $spare} { dict set trial $gate $current }
            }
            dict set trial $name $spare
            set trial_cost [wire_estimate $trial]
            if {$trial_cost < $cost} {
                if {$spare in [dict get $slots $role]} {
                    dict set slots $role [concat [lsearch -all -inline -not -exact [dict get $slots $role] $spare] [list $current]]
                }
                set placement $trial
                set cost $trial_cost
                set current $spare
                set improved 1
            }
        }
    }
}
puts [format "eco1: after moves and swaps, %.1f um of new connections" [micron $cost]]

# Rewiring
# The router's incremental mode notes each net whose pins change.
set_global_routing_layer_adjustment $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    $::settings(routing_adjustment)
global_route -start_incremental

for {set bit 0} {$bit < 7} {incr bit} {
    set signal_net(nK$bit) $count_n($bit)
    set signal_net(U$bit) $count($bit)
    set signal_net(e$bit) $equal($bit)
}
# Spares and their tie nets are dont_touch against repair, which also bars these edits
set touched [dict create]
foreach {name role pins} $gates {
    set spare [dict get $placement $name]
    $spare setDoNotTouch 0
    [$block findNet [regsub {_[a-z0-9]+$} [$spare getName] _low]] setDoNotTouch 0
}
foreach {name role pins} $gates {
    set spare [dict get $placement $name]
    set net [odb::dbNet_create $block eco1_$name]
    $net setSigType SIGNAL
    set signal_net($name) $net
    dict set touched [$net getName] $net
}
foreach {name role pins} $gates {
    set spare [dict get $placement $name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $signal_net($name)
            continue
        }
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} continue
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect $signal_net([dict get $pins $pin])
        dict set touched [$signal_net([dict get $pins $pin]) getName] $signal_net([dict get $pins $pin])
    }
    puts [format "eco1: %-4s %-4s %-16s at (%.1f, %.1f) um" $name $role [$spare getName] \
        {*}[lmap value [center $spare] { micron $value }]]
}

foreach {name role pins} $gates {
    set spare [dict get $placement $name]
    $spare setDoNotTouch 1
    [$block findNet [regsub {_[a-z0-9]+$} [$spare getName] _low]] setDoNotTouch 1
}

# The equality terms of the check's AND cells now take le and nz in turn
set index 0
foreach term [lsort -integer -index 0 $terms] {
    lassign $term bit iterm
    set net [expr {$index % 2 ? $signal_net(nz) : $signal_net(le)}]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$net getName] in place of bit $bit's equality"
    incr index
}

# Each touched net loses its wires and is routed again
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
check_overflow
detailed_route -bottom_routing_layer $::settings(min_signal_layer) -top_routing_layer $::settings(max_signal_layer) \
    -output_drc $::build/reports/final_drc.rpt -verbose 1

# Nothing placed may change
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name]} {
        puts "eco1: $name was added"
        incr changes
    } elseif {[dict get $placed $name] ne $now} {
        puts "eco1: $name was [dict get $placed $name], is $now"
        incr changes
    }
    dict unset placed $name
}
foreach name [dict keys $placed] {
    puts "eco1: $name was removed"
    incr changes
}
if {$changes} {
    error "the ECO changed $changes instances"
}

# Routed and open-free
set markers 0
if {[file exists $::build/reports/final_drc.rpt]} {
    set channel [open $::build/reports/final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers} {
    error "detailed route left $markers violations, see $::build/reports/final_drc.rpt"
}
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "[$net getName] has no wire"
    }
}
set channel [open $::build/reports/eco1_nets.txt w]
puts $channel [format "%-24s %6s %10s" net pins wire_um]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set length [expr {[$net getWire] eq "NULL" ? 0 : [micron [[$net getWire] getLength]]}]
    puts $channel [format "%-24s %6d %10.2f" $name [llength [$net getITerms]] $length]
}
close $channel

check_placement -verbose
check_supply
save_stage final
write_verilog -remove_cells [list $::settings(tap_master) {*}$::settings(filler_masters)] $::build/final.v
puts "eco1: [llength [dict keys $touched]] nets routed again, no instance added, removed, moved or resized"
