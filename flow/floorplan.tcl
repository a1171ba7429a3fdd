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

# Outline
# Core height and width are multiples of 2.16 um and 0.216 um, so rows (0.27 um), M4 tracks
# (0.048 um) and the site (0.054 um) all line up with both core edges.
set core_width $::settings(core_width)
set core_height $::settings(core_height)
foreach {size step} [list $core_width 0.216 $core_height 2.16] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size um is not a multiple of $step um"
    }
}
# The side margins are three times the top and bottom ones, so the die keeps the core's shape.
set margin $::settings(core_margin)
set side_margin [expr {$::settings(aspect_ratio) * $margin}]

# Utilization of the fixed outline
# Each plain flop counts at its scan twin's size, because the swap follows the floorplan.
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
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), cells %.1f um2, SRAMs %.1f um2, utilization %.3f" \
    $core_width $core_height [expr {$core_width * $core_height}] $cell_area $sram_area \
    [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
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

# The soft-bit SRAMs stand at the east end on the north edge, pins west, each with its channel on the west
set x [expr {0.216 * floor(($core_right - $halo - $sram_width) / 0.216)}]
foreach inst [lreverse $softbit] {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $sram_height}]] \
        -orientation $::settings(softbit_orient)
    set x [expr {$x - $step}]
}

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
# Each group is spread evenly over its region in bus order. place_pins, run before any cell has
# a location, packed every group into a short stretch of its region.
lassign [macro_extent $coefficient] west_left west_bottom west_right west_top
lassign [macro_extent $softbit] east_left
set west_end [expr {$west_right + $::settings(sram_channel)}]
set east_end [expr {$east_left - $::settings(sram_channel)}]
spread_pins {coef_*} top $core_left $west_end
spread_pins {smp_*} top $west_end $east_end
# The llr_ pins reach into the centre only as far as their pitch needs.
set llr_start [expr {$core_right - [llength [get_ports {llr_*}]] * $::settings(south_pin_pitch)}]
spread_pins {llr_*} bottom [expr {min($east_end, $llr_start)}] $core_right
spread_pins [lmap name $::settings(west_pins) { string cat $name * }] left [expr {$west_top + 2 * $halo}] $core_top

check_macros
save_stage 2_floorplan
