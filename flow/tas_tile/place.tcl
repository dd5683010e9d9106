source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/spares.tcl

global_placement -timing_driven -routability_driven -density 0.66

stitch_scan_chains scan_in scan_out

# Spare groups, placed where global placement put the logic that they serve: three over the
# cells of each lane, two over the best-hypothesis compare. The specification's section on
# spare cells derives the mix, the count and the reach.
set core [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set clock [[ord::get_db_block] findNet core_clk]
proc db_cells {pattern} {
    lmap cell [get_cells $pattern] { sta::sta_to_db_inst $cell }
}
for {set lane 0} {$lane < 4} {incr lane} {
    set index 0
    foreach position [spare_positions [db_cells "lane?$lane?.u_lane.*"] 3] {
        add_spare_group lane${lane}_$index {*}$position $core_box 1 $clock
        incr index
    }
}
set index 0
foreach position [spare_positions [db_cells best_*] 2] {
    add_spare_group best_$index {*}$position $core_box 1 $clock
    incr index
}
global_connect

check_macros
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage global
save_stage
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] [file rootname $::env(FLOW_STAGE_OUT)].v
