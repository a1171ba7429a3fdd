# Hand-off views of the final block, one step a session

source flow/setup.tcl
set views $::env(VIEWS)
set work $::env(VIEWS_WORK)
set step $::env(VIEWS_STEP)
file mkdir $views $work

# Masters that carry no logic: taps and fill
proc physical_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            dict set masters [$master getName] 1
        }
    }
    dict keys $masters
}

# The writer blocks each used layer over the whole die, its own pins included. The obstructions are
# rewritten here. A signal layer stays blocked, but clear of every pin on it by the spacing that the
# layer's table asks of a wide shape, so that a router at the top reaches the pins without breaking
# into an obstruction. The router takes an obstruction as metal as wide as itself, and on M4 and M5
# the minimum spacing (0.024 um) left every pin's wire 0.048 um short of the wide-metal 0.072 um. A layer above
# the signal layers keeps only the supply straps that are not pins, so that the top can cross the
# block between them.
proc rewrite_obstructions {raw lef} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set top_signal [[[ord::get_db_tech] findLayer $::settings(max_signal_layer)] getRoutingLevel]

    set pins [dict create]
    set windows [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing $width $width]
                dict lappend pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend windows [$layer getName] [list \
                    [expr {max(0, [$box xMin] - $space)}] [expr {max(0, [$box yMin] - $space)}] \
                    [expr {min($width, [$box xMax] + $space)}] [expr {min($height, [$box yMax] + $space)}]]
            }
        }
    }

    set straps [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= $top_signal} continue
                set pin 0
                foreach shape [expr {[dict exists $pins [$layer getName]] ? [dict get $pins [$layer getName]] : {}}] {
                    lassign $shape xMin yMin xMax yMax
                    if {$xMin <= [$box xMin] && $yMin <= [$box yMin] && $xMax >= [$box xMax] && $yMax >= [$box yMax]} {
                        set pin 1
                        break
                    }
                }
                if {!$pin} {
                    dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set input [open $raw]
    set text [read $input]
    close $input
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
        error "$raw has no obstructions"
    }
    set written {}
    set layer ""
    foreach line [split [string range $text {*}$body] \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            dict set written $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> xMin yMin xMax yMax] && $layer ne ""} {
            dict lappend written $layer [lmap value [list $xMin $yMin $xMax $yMax] { dbu $value }]
        } else {
            error "$raw: unexpected line among the obstructions: $line"
        }
    }

    # Implant layers stay as written
    set obstructions {}
    dict for {layer rects} $written {
        set routing [[ord::get_db_tech] findLayer $layer]
        if {[$routing getType] eq "ROUTING" && [$routing getRoutingLevel] > $top_signal} {
            set rects [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
        } elseif {[$routing getType] eq "ROUTING"} {
            if {$rects ne [list [list 0 0 $width $height]]} {
                error "the obstruction on $layer is not the whole die"
            }
            if {[dict exists $windows $layer]} {
                set rects [free_rects [dict get $windows $layer] $width $height]
            }
        }
        if {![llength $rects]} continue
        lappend obstructions "    LAYER $layer ;"
        foreach rect $rects {
            lappend obstructions "     RECT  [join [lmap value $rect { lef_number $value }]] ;"
        }
    }

    set output [open $lef w]
    puts -nonewline $output [string range $text 0 [lindex $whole 0]]
    puts $output "  OBS\n[join $obstructions \n]\n  END"
    puts -nonewline $output [string range $text [expr {[lindex $whole 1] + 1}] end]
    close $output
}

proc lef_number {dbu} {
    string trimright [string trimright [format %.3f [micron $dbu]] 0] .
}

# The die less a set of windows, as rectangles: one per gap of each vertical slab, with slabs
# that have the same gaps joined
proc free_rects {windows width height} {
    set edges [list 0 $width]
    foreach window $windows {
        lappend edges [lindex $window 0] [lindex $window 2]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach window $windows {
            lassign $window xMin yMin xMax yMax
            if {$xMin <= $left && $xMax >= $right} {
                lappend spans [list $yMin $yMax]
            }
        }
        set gaps {}
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                lappend gaps [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $height} {
            lappend gaps [list $bottom $height]
        }
        set next {}
        foreach gap $gaps {
            set start [expr {[dict exists $open $gap] ? [dict get $open $gap] : $left}]
            dict set next $gap $start
        }
        dict for {gap start} $open {
            if {![dict exists $next $gap]} {
                lappend rects [list $start [lindex $gap 0] $left [lindex $gap 1]]
            }
        }
        set open $next
    }
    dict for {gap start} $open {
        lappend rects [list $start [lindex $gap 0] $width [lindex $gap 1]]
    }
    return $rects
}

switch $step {
    layout {
        read_db $::build/final.odb
        write_abstract_lef -bloat_occupied_layers $work/abstract.lef
        rewrite_obstructions $work/abstract.lef $views/$::design.lef
        set physical [physical_masters]
        puts "views: physical-only masters [join $physical {, }]"
        write_verilog -remove_cells $physical $views/$::design.v
        write_verilog -include_pwr_gnd $views/${::design}_lvs.v
    }

    mode {
        # Each mode's constraints as read on the routed block with its hand-off parasitics, written
        # out plain for the top
        set mode $::env(MODE)
        read_timing_libraries
        read_db $::build/final.odb
        foreach corner {ss ff} {
            read_spef -corner $corner $views/$::design.spef
        }
        set ::clock_tree_built 1
        read_constraints $::env(SDC_[string toupper $mode])
        check_constrained
        write_sdc $work/${::design}_$mode.sdc

        # The writer names the driver's library, which is the SS one. Without the name the driver
        # resolves in whichever corner's libraries the top has loaded.
        set input [open $work/${::design}_$mode.sdc]
        set text [read $input]
        close $input
        set count [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
        if {!$count || [string match *-library* $text]} {
            error "the written $mode constraints name a library in $count driving cells or elsewhere"
        }
        set output [open $views/${::design}_$mode.sdc w]
        puts -nonewline $output $text
        close $output
    }

    timing {
        # Only this corner's libraries are loaded. With both corners in one session the fast view
        # took the slow corner's minimum period (972 ps for 570).
        set mode $::env(MODE)
        set corner $::env(CORNER)
        foreach lib [concat $::env(LIB_[string toupper $corner]_CELLS) $::env(LIB_SRAM)] {
            read_liberty $lib
        }
        read_db $::build/final.odb
        set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views/$::design.spef"}]
        read_spef $spef
        set ::clock_tree_built 1
        read_constraints $::env(VIEWS_SDC)
        check_constrained
        set name ${::design}_${mode}_$corner
        set lib [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$views/$name.lib"}]
        write_timing_model -library_name $name -cell_name $::design $lib
    }

    default {
        error "unknown views step $step"
    }
}
