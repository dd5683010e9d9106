source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(TAS_TILE_DB)

# The tile's tree is in, so the views carry its insertion delay (max_clock_tree_path) and
# the top can balance its own registers against the tile clock pins.
set ::env(TILE_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TAS_TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNERS)
write_timing_model -library_name tas_tile_$corner $::env(TAS_VIEW_DIR)/tas_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TAS_VIEW_DIR)/tas_tile.lef
}
