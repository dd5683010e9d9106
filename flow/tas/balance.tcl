# Clock buffers of the top and the balance of the tile registers against the top's own
# registers, for the clock stage and the ECO stage. Needs geometry.tcl.

# A buffer NAME drives the net NAME_out. A net and a cell of one name can't stand together
# in a Verilog netlist.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu [snap $x $::site_width]] [ord::microns_to_dbu [snap $y $::row_height]]
    $inst setPlacementStatus PLACED
    return $net
}

# A tile register is clocked at the arrival at its tile pin plus the insertion delay that the
# tile's view gives (max_clock_tree_path).
set tile_view [lsearch -inline -glob $::env(FLOW_LIBS_SLOW) *tas_tile*]
set view_file [open $tile_view]
set view_text [read $view_file]
close $view_file
set insertion_pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
if {![regexp $insertion_pattern $view_text -> insertion_template insertion_values]} {
    fail_flow "the tile view $tile_view gives no insertion delay"
}
set template_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $insertion_template]
regexp $template_pattern $view_text -> insertion_slews
set insertion_slews [split $insertion_slews ,]
set insertion_values [split $insertion_values ,]

proc tile_insertion {slew} {
    set index 0
    while {$index < [llength $::insertion_slews] - 2 && $slew > [lindex $::insertion_slews [expr {$index + 1}]]} {
        incr index
    }
    lassign [lrange $::insertion_slews $index [expr {$index + 1}]] s0 s1
    lassign [lrange $::insertion_values $index [expr {$index + 1}]] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# mean arrivals of the tile registers (over ::tile_pins) and of the top's registers (over
# ::register_pins)
proc mean_arrivals {} {
    set tiles {}
    foreach iterm $::tile_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend tiles [expr {[get_property $pin arrival_max_rise] + [tile_insertion [get_property $pin slew_max_rise]]}]
    }
    set registers {}
    foreach iterm $::register_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend registers [get_property $pin arrival_max_rise]
    }
    list [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}

# The side that comes early gets delay buffers ahead of the head of its root (a dict of root
# name to the cell that the port net drives) until the two means agree to within half a
# buffer. The script UPDATE brings the wires' parasitics up to date after each buffer.
# Returns the buffers added, the heads and the two means.
proc balance_roots {heads delays update} {
    set block [ord::get_db_block]
    set core_net [[$block findBTerm core_clk] getNet]
    set added 0
    set step 20.0
    lassign [mean_arrivals] tile_arrival register_arrival
    set difference [expr {$tile_arrival - $register_arrival}]
    while {abs($difference) >= $step / 2 && $added < 24} {
        set root [expr {$difference > 0 ? "core_clk_registers" : "core_clk_trunk"}]
        set head [$block findInst [dict get $heads $root]]
        lassign [$head getLocation] x y
        set name ${root}_delay_$delays
        set net [clock_buffer $name BUFx2_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $core_net]
        [$head findITerm A] connect $net
        dict set heads $root $name
        incr delays
        incr added

        uplevel #0 $update
        lassign [mean_arrivals] tile_arrival register_arrival
        set step [expr {abs($tile_arrival - $register_arrival - $difference)}]
        set difference [expr {$tile_arrival - $register_arrival}]
    }
    list $added $heads $tile_arrival $register_arrival
}
