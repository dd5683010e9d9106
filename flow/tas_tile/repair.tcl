source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
repair_timing -recover_power 100

report_stage repair
save_stage
