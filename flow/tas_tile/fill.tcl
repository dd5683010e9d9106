source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

# Plain fillers of each flavour, to keep its implant, and no decap cells, whose M1 may come
# too close to the routed wires.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

check_supply_pins
report_stage fill 0
save_stage
