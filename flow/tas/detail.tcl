source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_COMMON)/checks.tcl
check_macros
check_supply_pins
check_grid

estimate_parasitics -placement
report_stage placed
save_stage
