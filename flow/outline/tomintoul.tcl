# Outline of the 3:1 block (level tomintoul); lengths in um

set ::settings(utilization) 0.52
set ::settings(aspect_ratio) 3.0
# Fixed at RTL freeze from the first placed netlist with scan flops, 52% at 3:1
set ::settings(core_width) 285.12
set ::settings(core_height) 95.04

# Release 1.4's layout is kept as released, with two OA332x1 at the bottom row's open edge
# (runs/release-1.4-gate-s1.rst), so no cell is swapped there.
set ::settings(edge_row_swaps) {}

# SRAM columns, west to east: instance, master, core edge and read-register channel (um). The
# soft-bit SRAMs stand as released, u_high west of u_low.
set ::settings(sram_columns) {
    {u_coef_mem.g_sram[0].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[1].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[2].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[3].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_coef_mem.g_sram[4].u_sram.u_macro fakeram_256x128 south 7.0}
    {u_softbit_buf.u_high.u_macro fakeram_256x128 north 7.0}
    {u_softbit_buf.u_low.u_macro fakeram_256x128 north 7.0}
}
