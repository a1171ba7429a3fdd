# Outline of the 3:1 block (level tomintoul); lengths in um

set ::settings(utilization) 0.52
set ::settings(aspect_ratio) 3.0
# Fixed at RTL freeze from the first placed netlist with scan flops, 52% at 3:1
set ::settings(core_width) 285.12
set ::settings(core_height) 95.04

# Release 1.4's layout is kept as released, with two OA332x1 at the bottom row's open edge
# (runs/release-1.4-gate-s1.rst), so no cell is swapped there.
set ::settings(edge_row_swaps) {}
