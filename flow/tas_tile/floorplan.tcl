source $::env(FLOW_COMMON)/load.tcl

# The trial placed 2,490 um2 of cells and taps with the clock tree and hold repair in. At 58%
# that needs a core of 4,295 um2. Both sides are whole multiples of the row pair and the tracks.
set die_width 53.136
set die_height 86.4
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# taps within the kit's distance on every row
tapcell -distance 25 -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL)

report_stage floorplan 0
save_stage
