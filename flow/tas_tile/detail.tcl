source $::env(FLOW_COMMON)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_COMMON)/checks.tcl
check_macros
check_supply_pins
check_grid
check_flavour_limit SL 28

estimate_parasitics -placement
report_stage placed

# accumulator loop of each lane
set report [file rootname $::env(FLOW_STAGE_OUT)].rpt
for {set lane 0} {[llength [set loop [get_cells -quiet "lane?$lane?.u_lane.sum*"]]]} {incr lane} {
    set out [open $report a]
    puts $out "\naccumulator loop of lane $lane"
    close $out
    report_checks -from $loop -to $loop -format end >> $report
}

save_stage
