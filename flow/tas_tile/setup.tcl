source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design tas_tile

read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/rc.tcl
check_constraints

save_stage
