# slack of the decision SNR register's bits on one routed top, at one corner
foreach lib $::env(ENDPOINT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(ENDPOINT_LEFS) {
    read_lef $lef
}
read_def $::env(ENDPOINT_DEF)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set check [expr {$::env(ENDPOINT_CORNER) eq "slow" ? "max" : "min"}]
set out [open $::env(ENDPOINT_OUT) w]
puts $out [format "%-4s %-5s %9s  %s" bit check "slack ps" startpoint]
foreach bit {0 1 2 3 4 5 6 7} {
    set pin [get_pins "u_snr_offset.out_snr\\\[$bit\\\]\$_SDFFE_PP0P_/D"]
    set path [lindex [find_timing_paths -to $pin -path_delay $check] 0]
    puts $out [format "%-4d %-5s %9.2f  %s" $bit $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
close $out
puts [read [open $::env(ENDPOINT_OUT)]]

# worst path into bit 0
report_checks -to [get_pins "u_snr_offset.out_snr\\\[0\\\]\$_SDFFE_PP0P_/D"] -path_delay $check \
    -fields {slew cap fanout} -digits 1
