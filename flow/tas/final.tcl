source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/parasitics.tcl

set stage [file rootname $::env(FLOW_STAGE_OUT)]
set block [ord::get_db_block]

# netlist without fillers and taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical ${stage}.v

# database and DEF before extraction, which drops the router's patches
save_stage

extract_wires ${stage}.spef
report_stage final
set report ${stage}.rpt
report_tns -min >> $report
report_worst_slack -min >> $report
foreach corner $flow_corners {
    set out [open $report a]
    puts $out "\ncorner $corner"
    close $out
    report_checks -path_delay max -corner $corner -format end -group_path_count 3 >> $report
    report_checks -path_delay min -corner $corner -format end -group_path_count 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $report
    report_clock_skew -corner $corner >> $report
    report_clock_skew -hold -corner $corner >> $report
    report_clock_latency -include_internal_latency -corner $corner >> $report
}

# core clock arrivals at the tile pins and at the top's registers, slow corner
set out [open $report a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tas_tile"] -filter "name == core_clk"] {
    puts $out [format "arrival %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {tas_tile fakeram_256x128}} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $out [format "registers %d arrival min %.1f mean %.1f max %.1f" [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
close $out
