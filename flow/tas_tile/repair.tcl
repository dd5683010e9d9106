source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement
buffer_ports

# At 833.3 ps the repair took the buffer off rst_n, which sign-off's electrical check asks for.
keep_port_buffers
repair_design
repair_timing -setup
repair_timing -recover_power 100

report_stage repair
save_stage
