# Outline, SRAM columns, rows, taps and pins

source flow/setup.tcl

read_physical
read_timing_libraries
read_verilog $::build/1_synth.v
link_design $::design
set_wire_values
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]

# Cell area with scan twins
# The outline is sized for the netlist after the scan swap, so each plain flop counts at its twin's size.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Outline
# Core height and width are multiples of 2.16 um and 0.216 um, so rows (0.27 um), M4 tracks
# (0.048 um) and the site (0.054 um) all line up with both core edges.
set core_area [expr {($cell_area + $sram_area) / $::settings(utilization)}]
set aspect $::settings(aspect_ratio)
set core_height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
set core_width [expr {0.216 * round($core_area / $core_height / 0.216)}]
if {$core_width / $core_height > $aspect * 1.01 || $core_width / $core_height < $aspect * 0.99} {
    set core_width [expr {0.216 * round($aspect * $core_height / 0.216)}]
}
# The side margins are three times the top and bottom ones, so the die keeps the core's shape.
set margin $::settings(core_margin)
set side_margin [expr {$aspect * $margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
    $cell_area $sram_area $core_width $core_height]
initialize_floorplan -site $::settings(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $side_margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $side_margin $margin [expr {$core_width + $side_margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]

# SRAM columns
set groups [find_macros $::settings(sram_master)]
set coefficient {}
set softbit {}
dict for {unit insts} $groups {
    switch [llength $insts] \
        $::settings(coefficient_srams) { set coefficient $insts } \
        $::settings(softbit_srams) { set softbit $insts } \
        default { error "unit $unit holds [llength $insts] SRAMs, which matches no column" }
}
if {![llength $coefficient] || ![llength $softbit]} {
    error "SRAM groups not found: [dict keys $groups]"
}
set master [$db findMaster $::settings(sram_master)]
set sram_width [micron [$master getWidth]]
set sram_height [micron [$master getHeight]]
set halo $::settings(sram_halo)
set step [expr {0.216 * ceil(($sram_width + $::settings(sram_channel)) / 0.216)}]

# The coefficient SRAMs stand at the west end on the south edge, pins east, each followed by its channel
set x [expr {$core_left + $halo}]
foreach inst $coefficient {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] \
        -orientation $::settings(coefficient_orient)
    set x [expr {$x + $step}]
}
set coefficient_end $x

# The soft-bit SRAMs stand at the east end on the north edge, pins west, each with its channel on the west
set x [expr {0.216 * floor(($core_right - $halo - $sram_width) / 0.216)}]
foreach inst [lreverse $softbit] {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $sram_height}]] \
        -orientation $::settings(softbit_orient)
    set x [expr {$x - $step}]
}
set softbit_start [expr {$x + $step - $::settings(sram_channel)}]

# Rows and keep-outs
# Rows are cut around each SRAM by the halo, so no cell is placed against the macro edge.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $coefficient $softbit] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}
tapcell -distance $::settings(tap_distance) \
    -tapcell_master $::settings(tap_master) -endcap_master $::settings(tap_master)

# Pins
# North: coef_ over the coefficient SRAMs, smp_ over the centre. South: llr_ under the
# soft-bit buffer's output stage. West: clock, reset and scan above the coefficient SRAMs.
set die [$block getDieArea]
set die_top [micron [$die yMax]]
set centre [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$core_left + 2}] [expr {$coefficient_end - 2}]] \
    -pin_names [get_ports {coef_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 50}] [expr {$centre + 50}]] \
    -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$softbit_start - 20}] [expr {$core_right - 2}]] \
    -pin_names [get_ports {llr_*}]
set west_bottom [expr {$core_bottom + $sram_height + 2 * $halo}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_bottom [expr {$core_top - 1}]] \
    -pin_names [get_ports {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers $::settings(pin_layer_horizontal) -ver_layers $::settings(pin_layer_vertical) \
    -min_distance 0.192

check_macros
save_stage 2_floorplan
