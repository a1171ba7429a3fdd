# Spare cells for metal-only changes, in groups among each unit's registers

set block [ord::get_db_block]

# One group in a row from x, y in um, every input on the group's tie cell and every output open
proc place_spare_group {index x y} {
    set name [format spare_%02d $index]
    set low ${name}_low
    make_net $low
    place_inst -name ${name}_tie -cell $::settings(spare_tie) -location [list $x $y]
    connect_pin $low ${name}_tie/L
    set x [expr {$x + [micron [[[ord::get_db] findMaster $::settings(spare_tie)] getWidth]]}]
    dict for {role master} $::settings(spare_cells) {
        place_inst -name ${name}_$role -cell $master -location [list $x $y]
        foreach pin [get_pins -of_objects [get_cells ${name}_$role] -filter "direction == input"] {
            connect_pin $low [get_full_name $pin]
        }
        set x [expr {$x + [micron [[[ord::get_db] findMaster $master] getWidth]]}]
    }
}

# Sites
# Each unit's registers are cut into equal slices along its longer side, and a group goes to the
# median of each slice.
set index 0
foreach {pattern count} $::settings(spare_groups) {
    set places {}
    foreach cell [get_cells $pattern] {
        lappend places [[$block findInst [get_full_name $cell]] getLocation]
    }
    if {[llength $places] < $count} {
        error "spare group $pattern: [llength $places] cells for $count slices"
    }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set places [lsort -integer -index [expr {$wide ? 0 : 1}] $places]
    set total [llength $places]
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $places [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
        set middle [expr {[llength $part] / 2}]
        set x [lindex [lsort -integer [lmap place $part { lindex $place 0 }]] $middle]
        set y [lindex [lsort -integer [lmap place $part { lindex $place 1 }]] $middle]
        place_spare_group $index [micron $x] [micron $y]
        puts [format "spare group %02d: %s, slice %d of %d, at (%.1f, %.1f)" $index $pattern [expr {$slice + 1}] \
            $count [micron $x] [micron $y]]
        incr index
    }
}

# Repair and resizing leave the spares alone. The flops stay free, because the tree builder stops
# on a flop that is dont_touch (ODB-0370), and their clock pins are tied low, off the tree.
set_dont_touch [get_cells -filter "ref_name != [dict get $::settings(spare_cells) flop]" spare_*]
set_dont_touch [get_nets spare_*_low]
puts "spares: $index groups, [llength [get_cells spare_*]] cells"
