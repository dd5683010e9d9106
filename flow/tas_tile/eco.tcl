source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set base [file rootname $::env(FLOW_STAGE_OUT)]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc read_extraction {rules file} {
    extract_parasitics -ext_model_file $rules
    write_spef $file
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

# An input that switches must reach its logic through a buffer, which the setup repair before
# the tree may have taken out (rst_n at 833.3 ps).
proc unbuffered_inputs {} {
    set ports {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] eq "core_clk"} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
        lappend ports [get_full_name $port]
    }
    return $ports
}

proc count_misses {} {
    set misses 0
    if {[llength [unbuffered_inputs]]} { incr misses }
    if {[sta::worst_slack -max] < 0} { incr misses }
    if {[sta::worst_slack -min] < 0} { incr misses }
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    incr misses [sta::max_fanout_violation_count]
    return $misses
}

# timing of the routed tile
read_extraction $rules $base.before.spef
report_stage eco_before
file rename -force $base.rpt $base.before.rpt
report_worst_slack -min >> $base.before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.before.rpt

set misses [count_misses]
puts "eco: $misses kinds of miss on the routed tile"

if {$misses} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    puts "eco: inputs without a buffer: [unbuffered_inputs]"
    buffer_ports -inputs
    keep_port_buffers
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 10

    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets on moved, resized or new cells are routed again from scratch.
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $base.drc.rpt
    if {[file exists $base.drc.rpt] && [file size $base.drc.rpt]} {
        fail_flow "the router left violations, listed in $base.drc.rpt"
    }

    filler_placement $::env(FLOW_FILL_CELLS)
    global_connect
    check_placement -verbose
}

check_supply_pins
check_flavour_limit SL 28
report_stage eco 0
save_stage

# timing after the round, from a fresh extraction
read_extraction $rules $base.spef
report_stage eco
report_worst_slack -min >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $base.rpt
