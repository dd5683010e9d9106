read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

save_image -width 1200 $::env(FLOW_PICTURE)
