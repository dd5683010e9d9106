source $::env(FLOW_COMMON)/load.tcl

# Four lanes synthesize to 2,894 um2. The three-lane trial grew by 11.6% from synthesis to the
# clock tree with hold repair and taps, so the tile needs about 3,230 um2, and 58% of it is a
# core of about 5,570 um2. Both sides are whole multiples of the row pair and the tracks.
set die_width 60.696
set die_height 97.2
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# taps within the kit's distance on every row
tapcell -distance 25 -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL)

report_stage floorplan 0
save_stage
