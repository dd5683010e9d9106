source $::env(FLOW_COMMON)/load.tcl
source $::env(TAS_FLOW)/geometry.tcl

# outline, with the core on the die edge so that macros can sit flush with it
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, tiles %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
report_stage floorplan
save_stage
