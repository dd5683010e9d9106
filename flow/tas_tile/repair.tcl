source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

report_stage repair
save_stage
