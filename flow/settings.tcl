# Layout settings of tomintoul shared by every outline, by stage; lengths in um

# Outline of the level laid out, from its own file (flow/outline/LEVEL.tcl)
if {![info exists ::env(LEVEL)] || ![file exists flow/outline/$::env(LEVEL).tcl]} {
    error "no outline settings for level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : {(LEVEL unset)}}]"
}
source flow/outline/$::env(LEVEL).tcl

# Floorplan
set ::settings(core_margin) 2.16
# The outline's SRAM columns on the south edge are packed from the west end, pins east, each
# followed by its channel. Those on the north edge are packed from the east end, pins west, each
# with its channel on the west.
set ::settings(sram_orient) {south MY north R0}
set ::settings(sram_halo) 1.08
set ::settings(tap_master) TAPCELL_ASAP7_75t_L
set ::settings(tap_distance) 25
set ::settings(site) asap7sc7p5t

# The released levels' SRAMs as the check scripts still read them; the flow takes the columns
set ::settings(sram_master) fakeram_256x128
set ::settings(coefficient_srams) 5
set ::settings(softbit_srams) 2
set ::settings(coefficient_orient) MY
set ::settings(softbit_orient) R0

# Pins
set ::settings(pin_layer_horizontal) M4
set ::settings(pin_layer_vertical) M5
set ::settings(west_pins) {clk rst_n test_mode scan_en scan_in scan_out}
set ::settings(north_pins) {smp_ coef_}
set ::settings(south_pins) {llr_}
set ::settings(south_pin_pitch) 0.384

# Power grid
set ::settings(supply_pin_layer) M9
set ::settings(m5_pitch) 5.4
set ::settings(m6_pitch) 5.4
set ::settings(m7_pitch) 21.6
set ::settings(m8_pitch) 16.2
set ::settings(m9_pitch) 32.4

# Scan
set ::settings(scan_chains) 8
set ::settings(scan_enable_leaf_buffer) BUFx4f_ASAP7_75t_L
set ::settings(scan_enable_buffer) BUFx12f_ASAP7_75t_L
set ::settings(scan_enable_fanout) 32
set ::settings(scan_enable_depth) 6

# Routing
set ::settings(min_signal_layer) M2
set ::settings(max_signal_layer) M7

# Placement
set ::settings(placement_density) 0.60
set ::settings(port_buffer) BUFx4f_ASAP7_75t_L

# Spare cells
# The kit has no 2:1 mux cell, so the AO22 with one of the group's inverters on its select serves as one.
set ::settings(spare_cells) {
    flop DFFHQNx1_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L
    nor NOR2x1_ASAP7_75t_L
    aoi AOI21x1_ASAP7_75t_L
    oai OAI21x1_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    inv2 INVx2_ASAP7_75t_L
    inv4 INVx4_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4f_ASAP7_75t_L
}
set ::settings(spare_tie) TIELOx1_ASAP7_75t_L
# An outline whose units hold other registers gives groups of its own
if {![info exists ::settings(spare_groups)]} {
    set ::settings(spare_groups) {
        {g_lane\[0\].u_lane.*} 3
        {g_lane\[1\].u_lane.*} 3
        {g_lane\[2\].u_lane.*} 3
        {g_lane\[3\].u_lane.*} 3
        {u_regfile.*} 3
        {u_demapper.*} 4
        {u_combine.*} 1
        {u_unpacker.*} 2
        {u_coef_mem.g_word*.slice*} 2
        {u_softbit_buf.llr_*} 2
    }
}

# Clock tree
set ::settings(min_clock_layer) M4
set ::settings(clock_wire_layer) M5
set ::settings(clock_trunk_buffer) BUFx12f_ASAP7_75t_L
set ::settings(clock_trunk_step) 45.0
set ::settings(clock_buffers) {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::settings(clock_max_skew) 20
set ::settings(sram_clock_pin) clk
set ::settings(port_window) 50

# SRAM hold (flow/sram_hold.tcl)
# Fast-corner clock arrival at each SRAM's clock pin at least this far ahead of the earliest register
# that launches into its inputs, on placement estimates after the clock tree
set ::settings(sram_clock_lead) 20
# The latest early-enough net of the tree within this distance of the pin (um) feeds its buffer
set ::settings(sram_clock_reach) 100

# Repair
set ::settings(setup_margin) 0
# Hold slack kept at FF beyond the SDC's uncertainty. At the ends that repair leaves within
# 10 ps of its margin, the flow's routed FF slack was at most 2.8 ps above sign-off's
# (runs/release-1.3-flow.rst), so 4 ps leaves sign-off about 1 ps.
set ::settings(hold_margin) 4

# Routing
set ::settings(routing_adjustment) 0.20
set ::settings(filler_masters) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
