# Pictures of a saved stage, drawn by OpenROAD from its DEF: the cells and the supply grid apart

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, SRAMs and pins
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_CELLS)

# Supply straps, without the M1 and M2 followpins that would cover every row
save_image -width $::env(IMAGE_WIDTH) -display_option {Instances/* false} \
    -display_option {Nets/Power true} -display_option {Nets/Ground true} -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE_GRID)
