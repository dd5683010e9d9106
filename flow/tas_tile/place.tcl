source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

global_placement -timing_driven -routability_driven -density 0.66

stitch_scan_chains scan_in scan_out

check_macros
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage global
save_stage
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] [file rootname $::env(FLOW_STAGE_OUT)].v
