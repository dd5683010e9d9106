source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(FLOW_STAGE_IN)

# After the clock tree, clocks are propagated and port budgets count from the tree.
if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_COMMON)/rc.tcl
source $::env(FLOW_COMMON)/stage.tcl

# routing layers of the level, once the floorplan has made tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
}
