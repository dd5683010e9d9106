source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/parasitics.tcl

set stage [file rootname $::env(FLOW_STAGE_OUT)]
set block [ord::get_db_block]
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom_layer top_layer

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# repairs on the extracted wires of the routed top
extract_wires ${stage}.spef
report_worst_slack -max
report_worst_slack -min
set before [net_pins]

# Slew and load are repaired only where a limit is broken, the test nets included, because
# the repair also buffers nets into or over the tiles that break none.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
    repair_design
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The router's extraction and the sign-off's differ by some ps, so setup keeps 10 ps in hand.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

# Only the nets whose pins changed, moved or were resized lose their wires and are routed
# again, so that the rest of the routing stands.
set touched 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc ${stage}.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_supply_pins
save_stage

extract_wires ${stage}.spef
report_stage eco
report_worst_slack -min >> ${stage}.rpt
