source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl

swap_scan_flops scan_en

report_stage scan 0
save_stage
