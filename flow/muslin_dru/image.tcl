# Layout picture, drawn by OpenROAD from a saved DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 800 $::env(IMAGE_PNG)
