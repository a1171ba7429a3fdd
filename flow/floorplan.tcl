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
# The south edge's columns are packed from the west end, each followed by its channel, and the
# north edge's from the east end, each with its channel on the west.
set south {}
set north {}
foreach column [sram_columns] {
    if {[dict get $column edge] eq "north"} {
        lappend north $column
    } elseif {[llength $north]} {
        error "SRAM column [dict get $column name] on the south edge is listed east of one on the north edge"
    } else {
        lappend south $column
    }
}
set halo $::settings(sram_halo)

set x [expr {$core_left + $halo}]
foreach column $south {
    place_macro -macro_name [[dict get $column inst] getName] -location [list $x $core_bottom] \
        -orientation [dict get $column orient]
    set x [expr {$x + 0.216 * ceil(([dict get $column width] + [dict get $column channel]) / 0.216)}]
}

set x [expr {$core_right - $halo}]
set east {}
foreach column [lreverse $north] {
    set width [dict get $column width]
    if {![llength $east]} {
        set x [expr {0.216 * floor(($x - $width) / 0.216)}]
    } else {
        set x [expr {$x - 0.216 * ceil(($width + [dict get $east channel]) / 0.216)}]
    }
    place_macro -macro_name [[dict get $column inst] getName] \
        -location [list $x [expr {$core_top - [dict get $column height]}]] -orientation [dict get $column orient]
    set east $column
}

# Rows and keep-outs
# Rows are cut around each SRAM by the halo, so no cell is placed against the macro edge.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach column [concat $south $north] {
    set box [[dict get $column inst] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}
tapcell -distance $::settings(tap_distance) \
    -tapcell_master $::settings(tap_master) -endcap_master $::settings(tap_master)

# Pins
# Each group is spread evenly over its span in bus order. place_pins, run before any cell has
# a location, packed every group into a short stretch of its region. An outline that keeps another
# outline's pins gives their spans as numbers; otherwise they follow the SRAM columns.
if {[info exists ::settings(pin_spans)]} {
    set spans $::settings(pin_spans)
} else {
    lassign [macro_extent [lmap column $south { dict get $column inst }]] west_left west_bottom west_right west_top
    lassign [macro_extent [lmap column $north { dict get $column inst }]] east_left
    set west_end [expr {$west_right + [dict get [lindex $south end] channel]}]
    set east_end [expr {$east_left - [dict get [lindex $north 0] channel]}]
    # The llr_ pins reach into the centre only as far as their pitch needs.
    set llr_start [expr {$core_right - [llength [get_ports {llr_*}]] * $::settings(south_pin_pitch)}]
    set spans [dict create \
        coef [list $core_left $west_end] \
        smp [list $west_end $east_end] \
        llr [list [expr {min($east_end, $llr_start)}] $core_right] \
        west [list [expr {$west_top + 2 * $halo}] $core_top]]
}
spread_pins {coef_*} top {*}[dict get $spans coef]
spread_pins {smp_*} top {*}[dict get $spans smp]
spread_pins {llr_*} bottom {*}[dict get $spans llr]
spread_pins [lmap name $::settings(west_pins) { string cat $name * }] left {*}[dict get $spans west]

check_macros
save_stage 2_floorplan
