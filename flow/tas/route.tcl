source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/parasitics.tcl

set stage [file rootname $::env(FLOW_STAGE_OUT)]
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom_layer top_layer

# global route
global_route -congestion_report_file ${stage}_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes is of timing alone. The repair of slew here also buffers
# every net into or over a tile for sharper edges, which no limit asks for. It added some
# 7,000 buffers and crowded the row merge until the router left shorts there.
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file ${stage}_congestion_repair.rpt

# detailed route
detailed_route -output_drc ${stage}.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_supply_pins
save_stage

extract_wires ${stage}.spef
report_stage route
report_worst_slack -min >> ${stage}.rpt
