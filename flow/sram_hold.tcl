# SRAM clocks ahead of the registers that launch into them

# The shortest paths into the SRAMs are a flop and an inverter, short of the SRAM's 50 ps hold when
# the SRAMs are clocked with their registers. Each SRAM's clock buffer is moved to its clock pin and
# hung higher up the ungated tree, so that its fast clock leads the earliest launching register by
# settings(sram_clock_lead). The setup into the SRAMs pays for the lead, within their margin.

proc lead_sram_clocks {} {
    set block [ord::get_db_block]
    set lead $::settings(sram_clock_lead)
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    estimate_parasitics -placement

    # Nets of the ungated tree: the output of every clock buffer that no clock gate lies above,
    # with its driver's place and fast-corner arrival
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [below_clock_gate $inst]} continue
        lassign [$inst getLocation] driver_x driver_y
        lappend candidates [list $output $driver_x $driver_y [get_property [get_pins [$inst getName]/Y] arrival_min_rise]]
    }

    foreach column [sram_columns] {
        set inst [dict get $column inst]
        set name [$inst getName]
        set clock_iterm [$inst findITerm $::settings(sram_clock_pin)]
        set buffer NULL
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "the clock pin of $name is not driven by a buffer of its own"
        }
        set clock_pin [get_pins [get_full_name [get_cells $name]]/$::settings(sram_clock_pin)]

        # Registers that launch into the SRAM's data, address, enable and write-enable pins
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq $::settings(sram_clock_pin)} continue
            if {![llength [get_nets -quiet -of_objects $pin]] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
            lappend inputs $pin
        }
        set launch Inf
        set count 0
        set starts [get_fanin -to $inputs -flat -startpoints_only]
        foreach pin [get_pins -quiet $starts -filter "is_register_clock == 1"] {
            set launch [expr {min($launch, [get_property $pin arrival_min_rise])}]
            incr count
        }
        if {!$count} {
            error "no register launches into the inputs of $name"
        }
        set target [expr {$launch - $lead}]
        set before [get_property $clock_pin arrival_min_rise]

        # The buffer stands at the clock pin, just outside the SRAM's halo, so that the SRAM's
        # heavy pin hangs on a short wire.
        lassign [$clock_iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set gap [expr {round(($::settings(sram_halo) + 0.5) * [$block getDbUnitsPerMicron])}]
        if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
            set x [expr {[$box xMax] + $gap}]
        } else {
            set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED

        # Its input goes to a net of the ungated tree that comes early enough for the lead: the
        # latest such net whose driver lies within reach of the pin, else the latest of the rest.
        # Each is tried on the timer until one gives the lead.
        set near {}
        set far {}
        foreach candidate $candidates {
            lassign $candidate net driver_x driver_y driver_arrival
            if {$driver_arrival > $target} continue
            set distance [micron [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
            if {$distance <= $::settings(sram_clock_reach)} {
                lappend near [list $net $driver_arrival]
            } else {
                lappend far [list $net $driver_arrival]
            }
        }
        set input [$buffer findITerm A]
        estimate_parasitics -placement
        set arrival [get_property $clock_pin arrival_min_rise]
        foreach try [concat [lsort -real -decreasing -index 1 $near] [lsort -real -decreasing -index 1 $far]] {
            if {$arrival <= $target} break
            $input disconnect
            $input connect [lindex $try 0]
            estimate_parasitics -placement
            set arrival [get_property $clock_pin arrival_min_rise]
        }
        set source [[[$buffer findITerm A] getNet] getName]
        lassign [[[[$input getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
        puts [format "SRAM clock lead: %s from %s, driven %.1f um from the pin, %.1f ps at FF (%.1f beside its leaf), %.1f ps before the first of %d launching registers (%.1f ps)" \
            $name $source [micron [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]] $arrival $before \
            [expr {$launch - $arrival}] $count $launch]
        if {$arrival > $target} {
            puts [format "SRAM clock lead: %s reached %s, %.1f ps short of the %.1f ps lead" $name $source \
                [expr {$arrival - $target}] $lead]
        }
    }
}

lead_sram_clocks
