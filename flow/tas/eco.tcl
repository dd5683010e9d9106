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
proc repair_limits {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
        repair_design
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
global_route -start_incremental
repair_limits
# The router's extraction and the sign-off's differ by some ps, so setup keeps 10 ps in hand.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

# Only the nets whose pins changed, moved or were resized lose their wires and are routed
# again, so that the rest of the routing stands.
proc route_touched {before} {
    set touched 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc ${::stage}.drc.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -verbose 1
}
route_touched $before
extract_wires ${stage}.spef

# A net that the route above gave a longer path can break the slew limit on its extracted
# wires, where the estimate before it did not: weak drivers in the crowded sequencer strip
# did. Such nets are repaired on the extracted wires and routed once more.
unset_case_analysis [get_ports {scan_en test_mode}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$limits} {
    puts "eco: $limits pins over a limit after routing"
    set before [net_pins]
    global_route -start_incremental
    repair_limits
    detailed_placement
    route_touched $before
    extract_wires ${stage}.spef
}

check_supply_pins
save_stage
report_stage eco
report_worst_slack -min >> ${stage}.rpt
