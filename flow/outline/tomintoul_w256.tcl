# Outline of the derivative with wide SRAMs (level tomintoul_w256); lengths in um

# Release 1.4's outline and supply grid: a core of 285.12 x 95.04 um in a die of 298.08 x 99.36 um
set ::settings(utilization) 0.52
set ::settings(aspect_ratio) 3.0
set ::settings(core_width) 285.12
set ::settings(core_height) 95.04

# The kit's OA332x1 and AO332x1 draw their first gate 1.5 nm short, which GATE.S.1 marks where no
# row of cells lies beyond it (runs/release-1.4-gate-s1.rst). There they are made their x2 twin
# after each detailed placement.
set ::settings(edge_row_swaps) {
    OA332x1_ASAP7_75t_L OA332x2_ASAP7_75t_L
    AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
    OA332x1_ASAP7_75t_SL OA332x2_ASAP7_75t_SL
    AO332x1_ASAP7_75t_SL AO332x2_ASAP7_75t_SL
}

# A one-site filler between two logic cells at a row's open edge leaves an 88 nm gate gap that
# GATE.S.1 marks (run record Release 1.6), so each such gap is closed or widened after every
# detailed placement.
set ::settings(edge_row_gaps) 1

# SRAM columns, west to east: instance, master, core edge and read-register channel (um). The
# pairs keep 7 um channels. Neither width overflowed in global routing, and after the trial route's
# first iteration the pair edges held 10 markers at 7 um against 29 at 14 um (run record Release
# 1.6 paths at the first placement).
set ::settings(sram_columns) {
    {u_coef_mem.g_pair[0].u_sram.u_macro fakeram7_256x256 south 7.0}
    {u_coef_mem.g_pair[1].u_sram.u_macro fakeram7_256x256 south 7.0}
    {u_coef_mem.u_sram4.u_macro fakeram_256x128 south 7.0}
    {u_softbit_buf.u_sram.u_macro fakeram7_256x256 north 7.0}
}

# Pins stand where release 1.4 has them, so each group's span is release 1.4's, not one derived
# from these columns: from west to east along the edge, or south to north on the west edge.
set ::settings(pin_spans) {
    coef {6.48 126.32}
    smp {126.32 242.912}
    llr {215.568 291.6}
    west {88.32 97.2}
}

# Spare cells
# The coefficient read register is each pair's slice and SRAM 4's gain word here.
set ::settings(spare_groups) {
    {g_lane\[0\].u_lane.*} 3
    {g_lane\[1\].u_lane.*} 3
    {g_lane\[2\].u_lane.*} 3
    {g_lane\[3\].u_lane.*} 3
    {u_regfile.*} 3
    {u_demapper.*} 4
    {u_combine.*} 1
    {u_unpacker.*} 2
    {u_coef_mem.g_pair*.slice* u_coef_mem.gain_word*} 2
    {u_softbit_buf.llr_*} 2
}
