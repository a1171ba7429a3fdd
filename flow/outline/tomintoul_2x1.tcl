# Outline of the 2:1 derivative (level tomintoul_2x1); lengths in um

set ::settings(utilization) 0.52
set ::settings(aspect_ratio) 2.0
# The first plan of the derivative: the 3:1 block's area in a 2:1 shape, on the 2.16 um row pair
# and the 0.216 um grid (54 rows). With the flow's margins, 2.16 um top and bottom and twice that
# at the sides, the die is 243.216 x 120.96 um (29,419 um2, 2.011:1).
set ::settings(core_width) 234.576
set ::settings(core_height) 116.64

# The kit's OA332x1 and AO332x1 draw their first gate 1.5 nm short, which GATE.S.1 marks where no
# row of cells lies beyond it (runs/release-1.4-gate-s1.rst). There they are made their x2 twin,
# whose gates around the short ones are whole, after each detailed placement.
set ::settings(edge_row_swaps) {
    OA332x1_ASAP7_75t_L OA332x2_ASAP7_75t_L
    AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
    OA332x1_ASAP7_75t_SL OA332x2_ASAP7_75t_SL
    AO332x1_ASAP7_75t_SL AO332x2_ASAP7_75t_SL
}

# SRAM columns, west to east: instance, master, core edge and read-register channel (um)
set ::settings(sram_columns) {
    {u_coef_mem.g_sram[0].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[1].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[2].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[3].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[4].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_softbit_buf.u_high.u_macro fakeram_256x128 north 7.0}
    {u_softbit_buf.u_low.u_macro fakeram_256x128 north 7.0}
}
