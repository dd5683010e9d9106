source $::env(FLOW_COMMON)/platform.tcl
read_db $::env(FLOW_STAGE_IN)

# The port budgets count from the mean clock arrival of the routed tree, so the wires are read
# before the constraints. The constraints are written out resolved, with the reference pin of
# each port delay named, so that they stand without the procedures that chose it.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
