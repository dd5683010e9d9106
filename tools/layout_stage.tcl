# A stage ends by one check of the router's own, that every register is clocked. Scan inputs
# stay untimed until the chains are stitched, so the flow checks timed endpoints itself.
check_run clocked
source $::env(FLOW_STAGE_SCRIPT)
