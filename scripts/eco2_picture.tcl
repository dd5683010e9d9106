read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The marks are drawn later from the DEF, so each picture covers exactly its area at a given
# resolution, which fixes where every point falls.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set die_area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $die_area -resolution $::env(PICTURE_DIE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_DIE_PNG)
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_AREA_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_AREA_PNG)
