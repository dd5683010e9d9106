source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set base [file rootname $::env(FLOW_STAGE_OUT)]

# The route fails on any overflow that it cannot remove, so a congested tile stops here.
global_route -congestion_iterations 50 -congestion_report_file $base.congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
report_stage groute_before_repair
file rename -force $base.rpt $base.before.rpt

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $base.congestion.rpt

check_supply_pins
check_flavour_limit SL 28
estimate_parasitics -global_routing
report_stage groute
report_worst_slack -min >> $base.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.rpt
save_stage
