# Chains 0 to 7 run through the tile rows first, as the RTL wires them, and then through the
# top's core flops: chains 0 to 3 leave u_tile3 and take the north half of the flops, chains
# 4 to 7 leave u_tile7 and take the south half, each a horizontal band of its half, east to
# west. Chain 8 takes the flops of the fabric clock alone.
#
# The last flop of a chain drives its scan_out pin within the functional port budget, so it
# is the flop nearest to that pin, and never a synchronizer's first stage.
proc chain_order {flops pin} {
    set order [lsort -integer -decreasing -index 1 $flops]
    set box [[lindex [$pin getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set best 0
    for {set index 0} {$index < [llength $order]} {incr index} {
        lassign [lindex $order $index] inst x y
        if {[string match *first_stage* [$inst getName]]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest < 0 || $distance < $best} {
            set nearest $index
            set best $distance
        }
    }
    if {$nearest >= 0} {
        set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]
    }
    lmap entry $order { lindex $entry 0 }
}

proc link_chain {block head flops out_port} {
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$head getInst] getName]_[[$head getMTerm] getName]"]
        $head connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    connect_output_port $block $out_port $net
    puts "scan: $out_port after [[$head getInst] getName] with [llength $flops] top flops"
}

proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set fabric_clock [[$block findBTerm hclk] getNet]
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {[[$inst findITerm CLK] getNet] eq $fabric_clock} {
            lappend fabric [list $inst $x $y]
        } else {
            lappend core [list $inst $x $y]
        }
    }

    set core [lsort -integer -decreasing -index 2 $core]
    set half [expr {[llength $core] / 2}]
    foreach row {0 1} tile {u_tile3 u_tile7} part [list [lrange $core 0 [expr {$half - 1}]] [lrange $core $half end]] {
        set count [llength $part]
        for {set band 0} {$band < 4} {incr band} {
            set flops [lrange $part [expr {$band * $count / 4}] [expr {($band + 1) * $count / 4 - 1}]]
            set head [[$block findInst $tile] findITerm "scan_out\[$band\]"]
            set port "scan_out\[[expr {4 * $row + $band}]\]"
            link_chain $block $head [chain_order $flops [$block findBTerm $port]] $port
        }
    }

    set head [$block findBTerm "scan_in\[8\]"]
    set net [$head getNet]
    foreach inst [chain_order $fabric [$block findBTerm "scan_out\[8\]"]] {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    connect_output_port $block "scan_out\[8\]" $net
    puts "scan: chain 8 of [llength $fabric] flops"
}
