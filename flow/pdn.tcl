# Supply grid from the M1 and M2 rails up to the M9 straps, which are the block's supply pins

source flow/setup.tcl
load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::settings(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::settings(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::settings(m6_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::settings(m7_pitch) -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::settings(m8_pitch) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::settings(m9_pitch) -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the M6 and M7 straps, and between M8 and M9, are spread out because pdngen's
# default arrays break the kit's via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# M5 straps run over each SRAM to reach its horizontal M4 supply pins, in a grid for each master.
# The pairs are centred on the span of the master's own pins, because a strap that hangs over the
# SRAM edge gets no via.
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set masters {}
foreach column [sram_columns] {
    if {[dict get $column master] ni $masters} {
        lappend masters [dict get $column master]
    }
}
foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set pin_left {}
    set pin_right {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_left [micron [$box xMin]]
                lappend pin_right [micron [$box xMax]]
            }
        }
    }
    set pin_span [expr {[tcl::mathfunc::max {*}$pin_right] - [tcl::mathfunc::min {*}$pin_left]}]
    set pairs [expr {int(($pin_span - $pair_width) / $::settings(m5_pitch)) + 1}]
    set margin [expr {($pin_span - $pair_width - ($pairs - 1) * $::settings(m5_pitch)) / 2}]
    set sram_offset [expr {0.001 * round(1000 * ([tcl::mathfunc::min {*}$pin_left] + $margin + $strap_width / 2))}]
    set grid sram_$name
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $name \
        -halo [lrepeat 4 $::settings(sram_halo)]
    add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $::settings(m5_pitch) -offset $sram_offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

check_supply

save_stage 3_pdn
