proc fail_flow {message} {
    puts stderr "flow check failed: $message"
    exit 1
}

proc check_constraints {} {
    # spare cells and the clocks at their flops
    set cells 0
    set clocked [dict create core_clk 0 hclk 0]
    set flops 0
    set unclocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        incr cells
        if {![[$inst getMaster] isSequential]} continue
        set clocks [get_property [get_pins $name/CLK] clocks]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        incr flops
        foreach clock $clocks { dict incr clocked [get_name $clock] }
    }
    set domains [join [lmap {clock count} $clocked { format "%s %d" $clock $count }] ", "]
    puts "constraints: $cells spare cells, $flops spare flops clocked ($domains)"
    if {[llength $unclocked]} {
        fail_flow "[llength $unclocked] spare flops without a clock: [lrange $unclocked 0 4]"
    }

    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    if {[string trim $text] ne ""} {
        puts $text
        fail_flow "constraints leave gaps"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { fail_flow "macro $name is not placed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail_flow "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { fail_flow "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                fail_flow "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

proc check_supply_pins {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                fail_flow "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}

proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result] || $result == 0} {
            fail_flow "grid of $net does not reach every supply pin"
        }
    }
}

proc check_flavour_limit {flavour limit} {
    set share [flavour_share $flavour]
    if {$share > $limit} {
        fail_flow [format "%.1f%% of the cells are of flavour %s, over %s%%" $share $flavour $limit]
    }
}
