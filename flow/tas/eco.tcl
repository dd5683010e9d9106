source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/parasitics.tcl
source $::env(TAS_FLOW)/geometry.tcl
source $::env(TAS_FLOW)/balance.tcl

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
# The clock stage balanced the tile registers against the top's own on the placement's
# estimates of the wires, which foretell the top's tree slower than its extracted wires.
# The balance is done again on the extracted wires: the side that comes early gets as many
# delay buffers ahead of the head of its root as the difference holds of the delay of the
# delay buffer already there (20 ps if there is none), and these are routed and extracted
# before the repairs.
extract_wires ${stage}.spef
set tile_pins {}
set register_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tas_tile"} { lappend tile_pins [$inst findITerm core_clk] }
}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend register_pins $iterm }
}
proc driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}
lassign [mean_arrivals] tile_arrival register_arrival
set difference [expr {$tile_arrival - $register_arrival}]
set root [expr {$difference > 0 ? "core_clk_registers" : "core_clk_trunk"}]
set head [$block findInst $root]
set delays 0
set step 20.0
while 1 {
    set previous [driver [$head findITerm A]]
    if {$previous eq "NULL" || ![string match ${root}_delay_* [$previous getName]]} break
    set head $previous
    set step [expr {[get_property [get_pins [$head getName]/Y] arrival_max_rise] -
        [get_property [get_pins [$head getName]/A] arrival_max_rise]}]
}
foreach inst [$block getInsts] {
    if {[string match core_clk_*_delay_* [$inst getName]]} { incr delays }
}
set count [expr {int(round(abs($difference) / $step))}]
puts [format "eco: tile registers %.1f ps, top registers %.1f ps, %d delay buffers of %.1f ps at %s" \
    $tile_arrival $register_arrival $count $step $root]
if {$count} {
    # timing takes estimates again until the new wires are extracted
    estimate_parasitics -placement
    set before [net_pins]
    global_route -start_incremental
    set core_net [[$block findBTerm core_clk] getNet]
    unset_dont_touch [get_cells [$head getName]]
    set heads [dict create $root [$head getName]]
    for {set index 0} {$index < $count} {incr index} {
        set head [$block findInst [dict get $heads $root]]
        lassign [$head getLocation] x y
        set name ${root}_delay_$delays
        set net [clock_buffer $name BUFx2_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $core_net]
        [$head findITerm A] connect $net
        dict set heads $root $name
        incr delays
    }
    global_connect
    detailed_placement
    route_touched $before
    extract_wires ${stage}.spef
    foreach inst [$block getInsts] {
        if {[string match ${root}* [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
        }
    }
    lassign [mean_arrivals] tile_arrival register_arrival
    puts [format "eco: after the balance, tile registers %.1f ps, top registers %.1f ps" $tile_arrival $register_arrival]
}

# repairs on the extracted wires of the routed top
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
