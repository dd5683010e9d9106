source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

# tree from the south pin, in the first flavour
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, so the constraints are read
# again once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# Flat timing of the top reads hold inside a tile a few ps worse than the tile alone.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

check_supply_pins
check_flavour_limit SL 28
estimate_parasitics -placement
report_stage clock
report_clock_skew >> [file rootname $::env(FLOW_STAGE_OUT)].rpt
report_worst_slack -min >> [file rootname $::env(FLOW_STAGE_OUT)].rpt
save_stage
