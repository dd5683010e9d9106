source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design tas

read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/rc.tcl

# The first timing update warns about the tile pins that the top ties off. It runs here,
# so that the warning is logged and not taken for a gap by the constraint check.
report_worst_slack -max
check_constraints

save_stage
