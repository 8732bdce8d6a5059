read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.12 $::env(PICTURE)
