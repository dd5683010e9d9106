read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hidden, so that the signal routing shows
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
