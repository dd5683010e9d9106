read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hidden, so that the signal routing shows; PICTURE_AREA (x0 y0 x1 y1 in um)
# draws a part of the die
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width 1000 {*}$hidden $::env(PICTURE_PNG)
} else {
    save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
}
