source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(FLOW_STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_VIEW_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/tas_tile_$corner.spef
read_spef $views/tas_tile_$corner.spef
write_timing_model -library_name tas_tile_$corner $views/tas_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tas_tile.lef
}
