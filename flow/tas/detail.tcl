source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs

keep_port_buffers

# The repair sees the test inputs as switching, so that the nets of scan_en and test_mode
# get buffers too. Under case analysis it leaves these constant nets as they stand, and
# sign-off still holds them to the slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
