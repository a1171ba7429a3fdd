# Pictures of a few areas of a layout: cells and signal wires, the supply left out

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

foreach {area name} $::env(IMAGE_AREAS) {
    save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $::env(IMAGE_OUT)/${name}_$::env(IMAGE_TAG).png
}
