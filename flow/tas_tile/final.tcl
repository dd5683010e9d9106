source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

check_supply_pins
check_grid
check_placement -verbose
check_flavour_limit SL 28

# database and DEF before extraction, which drops the router's patches
save_stage
set base [file rootname $::env(FLOW_STAGE_OUT)]
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)] $base.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
report_stage final
report_worst_slack -min >> $base.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.rpt

# accumulator loop of each lane, from the table entry and the sum back into the sum
for {set lane 0} {[llength [set sums [get_cells -quiet "lane?$lane?.u_lane.sum*"]]]} {incr lane} {
    set loop [concat [get_cells "lane?$lane?.u_lane.entry*"] $sums]
    set out [open $base.rpt a]
    puts $out "\naccumulator loop of lane $lane"
    close $out
    report_checks -from $loop -to $sums -corner slow -format end >> $base.rpt
    report_checks -from $loop -to $sums -corner slow >> $base.rpt
}
