source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set base [file rootname $::env(FLOW_STAGE_OUT)]
set root_gate [[root_clock_gate core_clk] getName]

# The east_best outputs keep 165 ps of the period, and behind the root gate's deeper tree their
# registers left them under 2 ps, so these registers take the SLVT flop of their drive. Scan
# flops stay barred from the repairs, so each cell is freed for its swap alone.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match east_best* [$inst getName]] && [regsub {^(SDFH.*_75t_)(L|R)$} $master {\1SL} fast]} {
        unset_dont_use $fast
        replace_cell [$inst getName] $fast
        set_dont_use $fast
    }
}

# tree from the south pin, in the first flavour
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, so the constraints are read
# again once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired to a margin of 6 ps. Margins of 9 and 12 ps, nearer release 2.2's worst slack
# of 11 ps at this stage, took the SLVT share to 28.5%, over its cap.
repair_timing -setup -setup_margin 6

# Hold repair takes setup slack by shrinking cells, and at the east_best outputs it shrank the
# port buffers to leave under 1 ps of setup, so the port buffers are held from here on.
keep_port_buffers

# Flat timing of the top reads hold inside a tile a few ps worse than the tile alone.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

check_supply_pins
check_flavour_limit SL 28
estimate_parasitics -placement
report_stage clock
report_clock_skew >> $base.rpt
report_clock_latency -include_internal_latency >> $base.rpt
report_worst_slack -min >> $base.rpt
report_checks -to [get_pins $root_gate/ENA] -path_delay max -format full_clock_expanded >> $base.rpt
save_stage
