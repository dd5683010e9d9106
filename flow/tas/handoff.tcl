source $::env(FLOW_COMMON)/load.tcl
source $::env(TAS_FLOW)/parasitics.tcl

set corner $flow_corners
set handoff $::env(HANDOFF_DIR)

# One corner a session, so that each view keeps its own clock-to-output. The kit has one
# set of extraction rules, so the corners share their wires and differ in their cells.
extract_wires $handoff/tas_$corner.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tas.lef
}

# The exceptions of the two clock crossings lie between registers of the top, which a timing
# model leaves out, so they are taken off before it is written.
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks core_clk]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks hclk]
write_timing_model -library_name tas_$corner $handoff/tas_$corner.lib
