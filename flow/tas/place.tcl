source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(TAS_FLOW)/geometry.tcl
source $::env(TAS_FLOW)/chains.tcl
source $::env(FLOW_COMMON)/spares.tcl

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
fence decision $tile_east 0 $die_width $die_height {u_row_merge.* u_tag_queue.* u_snr_convert.* u_snr_offset.out_* u_snr_offset.u_gate.*}

# The netlist is flat, and only registers and clock gates keep their unit's name, so a fence
# of names holds a unit's registers alone, and the placer keeps every other cell out of it.
# A cell joins a fence's group when all that it drives, through logic, ends at the group's
# registers or at the ports named, so that the unit's logic is placed with its registers.
# Registers, clock gates and macros end the search, and each input of one outside the group,
# or an output port not named, marks the logic that drives it as shared.
proc join_logic {name ports} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set port_names [lmap port [get_ports -quiet $ports] { get_name $port }]
    set own {}
    set shared {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        set seed [expr {[$inst getGroup] eq $group ? "own" : "shared"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend $seed [$iterm getNet] }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend [expr {[$bterm getName] in $port_names ? "own" : "shared"}] [$bterm getNet]
    }
    foreach seed {own shared} {
        set marked($seed) [dict create]
        set nets [set $seed]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $marked($seed) $inst]} continue
                dict set marked($seed) $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend nets [$input getNet] }
                }
            }
        }
    }
    set count 0
    dict for {inst _} $marked(own) {
        if {[dict exists $marked(shared) $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        $group addInst $inst
        incr count
    }
    puts "fence $name: $count cells of logic joined"
}
join_logic sequencer {}
join_logic decision {dec_*}

# The row merge meets the wires of two tile rows, the middle channel and the decision pins
# at the mouth of the middle channel. Padding spreads its cells over more rows of the east
# strip.
set_placement_padding -instances [get_cells {u_row_merge.* u_tag_queue.* u_snr_convert.*}] -left 2 -right 2

# The top is mostly macros, so the density target only keeps each unit compact.
global_placement -timing_driven -routability_driven -density 0.6
# and the buffers that the placement put in
join_logic sequencer {}
join_logic decision {dec_*}

stitch_top_chains

# Spare groups in every region, placed over the logic that global placement put there, or
# spread evenly along a region whose logic lies along it. The specification's section on spare
# cells derives the mix, the count, the reach and where each region's groups go. The fabric
# half of the bridge gets flops on hclk.
proc region_positions {box count {spread 0}} {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { lappend cells $inst }
    }
    if {!$spread && [llength $cells] >= 4 * $count} {
        return [spare_positions $cells $count]
    }
    lassign $box x0 y0 x1 y1
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 0.5) / $count}]
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend positions [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {($y0 + $y1) / 2}]]
        } else {
            lappend positions [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
    }
    return $positions
}

proc add_spare_region {region box count flops clock {spread 0}} {
    set index 0
    foreach position [region_positions $box $count $spread] {
        add_spare_group ${region}_$index {*}$position $box $flops $clock
        incr index
    }
}

set core_clock [[[ord::get_db_block] findBTerm core_clk] getNet]
set fabric_clock [[[ord::get_db_block] findBTerm hclk] getNet]
set bridge_y [expr {$die_height - 40}]
set south_tile_top [expr {$south_tile_y + $tile_height}]
lassign [lmap column $sram_columns { lindex $column 0 }] column0 column1 column2 column3

add_spare_region bridge [list 0 $bridge_y $input_width $die_height] 2 2 $fabric_clock
# The ingest registers sit under their pins in the input strip, on the input path that sets
# the top's margin, so the strip's groups keep out of them: one at each end of the ingest's
# cells in the strip and one at the strip's north end, by the tag queue's first stage.
set ingest_ys {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ingest.* [$inst getName]]} continue
    lassign [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] x y
    if {$x < $input_width && $y < $bridge_y} { lappend ingest_ys $y }
}
if {![llength $ingest_ys]} { fail_flow "no ingest cell in the input strip" }
set ingest_ys [lsort -real $ingest_ys]
set input_box [list 0 0 $input_width $bridge_y]
add_spare_group input_0 [expr {$input_width / 2}] [expr {[lindex $ingest_ys 0] - 4}] $input_box 2 $core_clock
add_spare_group input_1 [expr {$input_width / 2}] [expr {[lindex $ingest_ys end] + 4}] $input_box 2 $core_clock
add_spare_group input_2 [expr {$input_width / 2}] [expr {$bridge_y - 4}] $input_box 2 $core_clock
# three groups along each SRAM row of both channels, beside the SRAMs' pins, and two in the
# gap between the SRAM rows
set index 0
foreach {x0 x1} [list [expr {$column0 + $sram_width}] $column1 [expr {$column2 + $sram_width}] $column3] {
    foreach {y0 y1} [list 0 $sram_height $north_sram_y $die_height] {
        foreach position [region_positions [list $x0 $y0 $x1 $y1] 3 1] {
            add_spare_group channel_$index {*}$position [list $x0 0 $x1 $die_height] 2 $core_clock
            incr index
        }
    }
}
foreach offset {-20 20} {
    add_spare_group channel_$index [expr {($input_width + $sram_east) / 2 + $offset}] [expr {$die_height / 2}] \
        [list $input_width $sram_height $sram_east $north_sram_y] 2 $core_clock
    incr index
}
add_spare_region sequencer [list $sram_east 0 $tile_west $die_height] 5 2 $core_clock 1
add_spare_region middle [list $tile_west $south_tile_top $tile_east $north_tile_y] 6 2 $core_clock 1
add_spare_region east [list $tile_east 0 $die_width $die_height] 5 2 $core_clock
global_connect

check_macros
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage global
save_stage
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] [file rootname $::env(FLOW_STAGE_OUT)].v
