source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set base [file rootname $::env(FLOW_STAGE_OUT)]

# M1 is reached only for pin access, and nothing is routed above M6.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $base.drc.rpt
if {[file exists $base.drc.rpt] && [file size $base.drc.rpt]} {
    fail_flow "the router left violations, listed in $base.drc.rpt"
}

check_supply_pins
report_stage route 0
save_stage

# Extraction drops the router's patches, so it runs after the database is saved.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
report_stage route
report_worst_slack -min >> $base.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.rpt
