# Copy of a saved stage with one planted fault, for the negative tests of the flow

source flow/setup.tcl
set fault $::env(FAULT)
load_stage $::env(FAULT_STAGE)
set block [ord::get_db_block]
set south {}
foreach column [sram_columns] {
    if {[dict get $column edge] eq "south"} { lappend south [dict get $column inst] }
}

switch $fault {
    macro {
        # The second SRAM on the south edge moves west onto the first
        set inst [lindex $south 1]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus FIRM
    }
    supply {
        # Every via from the M4 supply rails of the third SRAM on the south edge up to M5 is removed
        set box [[lindex $south 2] getBBox]
        set removed 0
        foreach net [list [$block findNet VDD] [$block findNet VSS]] {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[[$via getBottomLayer] getName] ne "M4"} continue
                    if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
                        odb::dbSBox_destroy $wire
                        incr removed
                    }
                }
            }
        }
        puts "faults: $removed vias removed"
    }
    clash {
        # The output net of the first scan flop takes the flop's own name
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} break
        }
        set net [[$inst findITerm QN] getNet]
        puts "faults: net [$net getName] renamed [$inst getName]"
        $net rename [$inst getName]
    }
    default {
        error "unknown fault $fault"
    }
}

# Written without the stage checks, which would stop on the planted fault here
set ::build $::env(FAULT_BUILD)
file mkdir $::build
write_db $::build/$::env(FAULT_STAGE).odb
write_def $::build/$::env(FAULT_STAGE).def
