# Picture of a saved stage, drawn by OpenROAD from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Supply straps hidden, so that cells and SRAMs show
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
