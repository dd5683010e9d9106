source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(TAS_FLOW)/geometry.tcl
source $::env(TAS_FLOW)/chains.tcl

# The fabric side of the bridge is fenced into the north end of the input strip, under the
# AHB-Lite pins. The sequencer, the definitions, the core side of the bridge and the launch
# register go into the strip between the SRAMs and the tiles, which keeps the SRAM channels
# for the read mux. The row merge, the tag queue and the conversion go into the east strip, under
# the dec_* pins, so that only the push of a tag crosses the block and its head stays beside
# the decision register. A cell that an earlier fence took stays in it.
proc fence {name x0 y0 x1 y1 patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [get_cells $patterns] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst getGroup] ne "NULL"} continue
        $group addInst $db_inst
        incr count
    }
    puts "fence $name: $count cells"
}
fence bridge 0 [expr {$die_height - 40}] $input_width $die_height \
    {u_bridge.u_fabric.* u_fabric_reset.*}

# The push of a tag crosses the block in three register hops. The first stage stands beside
# the request pins at the west edge and the second in the sequencer strip, so that no hop
# spans more than the tile array. Fenced with the rest of the queue in the east strip, the
# first stage left the whole width of the block to the input path of the request tag.
set request_low $die_height
set request_high 0
foreach port {req_valid req_tag[0] req_tag[7]} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set request_low [expr {min($request_low, [ord::dbu_to_microns [$box yMin]])}]
    set request_high [expr {max($request_high, [ord::dbu_to_microns [$box yMax]])}]
}
fence request_tag 1.08 [expr {$request_low - 3}] 7.02 [expr {$request_high + 3}] \
    {u_tag_queue.tag_stage0* u_tag_queue.push_stage\[0\]*}
fence sequencer $sram_east 0 $tile_west $die_height \
    {u_sequencer.* u_definitions.* u_bridge.u_core.* u_read_mux.launch_data* u_tag_queue.tag_stage1* u_tag_queue.push_stage\[1\]*}
fence decision $tile_east 0 $die_width $die_height {u_row_merge.* u_tag_queue.* u_snr_convert.*}

# The row merge meets the wires of two tile rows, the middle channel and the decision pins
# at the mouth of the middle channel, where the router left shorts. Padding spreads its
# cells over more rows of the east strip.
set_placement_padding -instances [get_cells {u_row_merge.* u_tag_queue.* u_snr_convert.*}] -left 2 -right 2

# The top is mostly macros, so the density target only keeps each unit compact.
global_placement -timing_driven -routability_driven -density 0.6

stitch_top_chains

check_macros
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage global
save_stage
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] [file rootname $::env(FLOW_STAGE_OUT)].v
