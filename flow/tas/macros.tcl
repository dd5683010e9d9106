source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/geometry.tcl

set block [ord::get_db_block]

# Tiles: row 0 (u_tile0 to u_tile3) in the north, row 1 (u_tile4 to u_tile7) in the south,
# mirrored so that the clock, reset and scan edges of both rows face the middle channel.
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set y $north_tile_y
        set orient R0
    } else {
        set y $south_tile_y
        set orient MX
    }
    place_macro -macro_name u_tile$index -location [list [lindex $tile_columns $column] $y] -orientation $orient
}

# SRAMs: slots 0 to 3 in the north row and 4 to 7 in the south, two per channel, so that
# each first-stage mux pair (2p, 2p+1) faces one channel.
foreach {slot column row} {0 0 north 1 1 north 2 2 north 3 3 north 4 0 south 5 1 south 6 2 south 7 3 south} {
    set inst [lindex [get_cells -hierarchical "u_sram${slot}*u_macro"] 0]
    lassign [lindex $sram_columns $column] x orient
    set y [expr {$row eq "north" ? $north_sram_y : $south_sram_y}]
    place_macro -macro_name [get_full_name $inst] -location [list $x $y] -orientation $orient
}

# The channels between tiles carry only the straight hops of the systolic chain, so they
# take no cells. Each blockage spans the gap between the placed tiles that face across it.
proc tile_box {index} {
    set box [[[ord::get_db_block] findInst u_tile$index] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for {set index 0} {$index < 8} {incr index} {
    if {$index % 4 == 3} continue
    lassign [tile_box $index] west_x0 west_y0 west_x1 west_y1
    lassign [tile_box [expr {$index + 1}]] east_x0 east_y0 east_x1 east_y1
    odb::dbBlockage_create $block $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [expr {max($west_y1, $east_y1)}]
}

# Rows are cut around every macro by its halo. Pieces narrower than a tile channel are dropped,
# which leaves the channels between tiles and the gaps behind the SRAMs without rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tile_channel
tapcell -distance 25 -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
report_stage macros
save_stage
