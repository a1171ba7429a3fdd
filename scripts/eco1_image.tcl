# Pictures of ECO 1's rerouted nets alone and over the routed block's cells

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_CELLS)
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) -display_option {Instances/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_NETS)
