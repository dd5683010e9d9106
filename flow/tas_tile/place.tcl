source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/spares.tcl

global_placement -timing_driven -routability_driven -density 0.66

stitch_scan_chains scan_in scan_out

# Spare groups, placed where global placement put the logic that they serve: three over the
# cells of each lane, two over the best-hypothesis compare. The specification's section on
# spare cells derives the mix, the count and the reach.

# Spare flops take the root gate's clock. Every register that a spare flop could stand in for
# is behind that gate, and a branch of the free clock would keep toggling in an idle tile.
set clock [[[root_clock_gate core_clk] findITerm GCLK] getNet]
proc db_cells {pattern} {
    lmap cell [get_cells $pattern] { sta::sta_to_db_inst $cell }
}
for {set lane 0} {$lane < 4} {incr lane} {
    set cells [db_cells "lane?$lane?.u_lane.*"]
    set index 0
    foreach position [spare_positions $cells 3] {
        add_spare_group lane${lane}_$index {*}$position [spare_region $cells 1] 1 $clock
        incr index
    }
}
set cells [db_cells best_*]
set index 0
foreach position [spare_positions $cells 2] {
    add_spare_group best_$index {*}$position [spare_region $cells 1] 1 $clock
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
