source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/parasitics.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

set stage [file rootname $::env(FLOW_STAGE_OUT)]
set block [ord::get_db_block]
set db [ord::get_db]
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
        foreach bterm [$net getBTerms] {
            lappend terms [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc is_sequential {inst} {
    regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_load {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "INPUT"}
}

# The released flow marks port buffers dont_touch; an edit of one takes the mark off.
proc free {inst} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

# The layout holds a register's bit select escaped, as in name\[3\], and a new cell takes
# its name so too, or its pins would read as a bus in the DEF and SPEF.
proc odb_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    string map {\[ \\\[ \] \\\]} $name
}

proc plan_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
    return $inst
}

proc plan_net {kind name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} { error "eco: no net $name in the released layout" }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# the released layout, as it stands
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins]
puts "eco: released layout of [dict size $released] instances"

remove_fillers
global_route -start_incremental

# new cells, under names that the released layout does not hold
set new_cells {}
set new_registers {}
set swept_from {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set name [odb_name $name]
            if {[$block findInst $name] ne "NULL"} { error "eco: the released layout already holds $name" }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no cell $master_name" }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $words - name pin kind net_name
            set iterm [[plan_inst $name] findITerm $pin]
            $iterm connect [plan_net $kind $net_name]
        }
        move {
            lassign $words - name pin kind net_name
            set iterm [[plan_inst $name] findITerm $pin]
            set old [$iterm getNet]
            free [$iterm getInst]
            $iterm disconnect
            $iterm connect [plan_net $kind $net_name]
            lappend swept_from $old
        }
        port {
            lassign $words - port kind net_name
            set net [[$block findBTerm $port] getNet]
            foreach iterm [$net getITerms] {
                if {![is_load $iterm]} {
                    set dead [odb::dbNet_create $block "[$net getName]_released_driver"]
                    free [$iterm getInst]
                    $iterm disconnect
                    $iterm connect $dead
                    lappend swept_from $dead
                }
            }
            set driver [plan_net new $net_name]
            foreach iterm [$driver getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbNet_destroy $driver
        }
        register {
            lassign $words - name reference_name
            set inst [plan_inst $name]
            set reference [plan_inst $reference_name]
            foreach pin {CLK SE} {
                [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet]
            }
            lappend new_registers [list $inst $reference]
        }
        default { error "eco: plan line not understood: $line" }
    }
}
close $plan
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# The logic that the new cones replace has no load left, and goes.
set removed {}
set queue $swept_from
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach inst $drivers {
        if {[is_sequential $inst] || ![is_logic [$inst getMaster]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[is_load $iterm] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[is_load $other]} { set busy 1 }
            }
            if {[llength [[$iterm getNet] getBTerms]]} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[is_load $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        free $inst
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells removed"
set out [open ${stage}_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# New cells start at the middle of what they join, and are then legalised with every other
# cell locked, so that only they move.
proc neighbour_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set pending $new_cells
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set left {}
    foreach inst $pending {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} { error "eco: [llength $pending] new cells join nothing placed" }
for {set round 0} {$round < 5} {incr round} {
    foreach inst $new_cells {
        $inst setLocation {*}[neighbour_centre $inst]
    }
}

# The channels between the tiles carry the busses to them and the clock trunk, and have no
# room for logic. A new cell goes to the strip west or east of the tiles that is nearer its
# neighbours, and the offset stage goes east beside the decision logic.
set tiles_west 1e12
set tiles_east 0
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set channel_south 0
set channel_north 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tas_tile"} continue
    set box [$inst getBBox]
    set tiles_west [expr {min($tiles_west, [$box xMin])}]
    set tiles_east [expr {max($tiles_east, [$box xMax])}]
    if {[$box yMin] > $middle} {
        set channel_north [expr {min($channel_north, [$box yMin])}]
    } else {
        set channel_south [expr {max($channel_south, [$box yMax])}]
    }
}
# In the east strip the first microns beside the tiles carry the wires that turn out of the
# middle channel round the tiles' corners, so new cells there keep 10 um from the tiles and
# stay level with the channel, where their wires run straight in.
set units [$block getDbUnitsPerMicron]
set margin [expr {2 * $units}]
set east_margin [expr {10 * $units}]
proc snap {inst side} {
    upvar tiles_west west tiles_east east margin margin east_margin east_margin
    upvar channel_south south channel_north north units units
    lassign [$inst getLocation] x y
    if {$side eq ""} {
        set side [expr {($x - $west) < ($east - $x) ? "west" : "east"}]
    }
    if {$side eq "west" && $x > $west - $margin - [[$inst getMaster] getWidth]} {
        set x [expr {$west - $margin - [[$inst getMaster] getWidth]}]
    } elseif {$side eq "east"} {
        set x [expr {max($x, $east + $east_margin)}]
        set y [expr {min(max($y, $south + $units), $north - $units - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation $x $y
}

# The offset stage with its copy of the offset, and the new gates in the cones of their
# inputs, go east. The copy that the bus reads back stays west with the definitions.
set east {}
set queue {}
foreach inst $new_cells {
    if {[string match u_snr_offset.* [$inst getName]]} {
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $east $inst]} continue
    dict set east $inst 1
    foreach iterm [$inst getITerms] {
        if {![is_load $iterm] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {![is_load $other] && [lsearch -exact $new_cells $driver] >= 0 && ![is_sequential $driver]} {
                lappend queue $driver
            }
        }
    }
}
# A gate that also feeds the west stays west, so that no path crosses the die twice.
proc feeds_only {inst cells} {
    foreach iterm [$inst getITerms] {
        if {[is_load $iterm] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[is_load $other] && ![dict exists $cells [$other getInst]]} { return 0 }
        }
    }
    return 1
}
set pruned 1
while {$pruned} {
    set pruned 0
    foreach inst [dict keys $east] {
        if {![string match u_snr_offset.* [$inst getName]] && ![feeds_only $inst $east]} {
            dict unset east $inst
            set pruned 1
        }
    }
}
puts "eco: [dict size $east] new cells for the east strip"

# A released net in the west that gains loads in the east keeps its route there: a new
# buffer beside it drives the east loads.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set middle_x [expr {($tiles_west + $tiles_east) / 2}]
set buffered {}
foreach inst [dict keys $east] {
    foreach iterm [$inst getITerms] {
        if {![is_load $iterm] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $before [$net getName]] || [dict exists $buffered [$net getName]]} continue
        set sum_x 0
        set count 0
        set nearest {}
        foreach other [$net getITerms] {
            if {[dict exists $released [[$other getInst] getName]]} {
                set location [[$other getInst] getLocation]
                incr sum_x [lindex $location 0]
                incr count
                if {$nearest eq "" || [lindex $location 0] > [lindex $nearest 0]} { set nearest $location }
            }
        }
        if {!$count || $sum_x / $count > $middle_x} continue
        set index [dict size $buffered]
        set buffer [odb::dbInst_create $block $buffer_master eco1_offset_buffer_$index]
        set east_net [odb::dbNet_create $block eco1_offset_net_$index]
        foreach other [$net getITerms] {
            if {[is_load $other] && [dict exists $east [$other getInst]]} {
                $other disconnect
                $other connect $east_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $east_net
        dict set buffered [$net getName] $buffer
        lappend new_cells $buffer
        $buffer setLocation {*}$nearest
        $buffer setPlacementStatus PLACED
    }
}
puts "eco: [dict size $buffered] released nets buffered for the east strip"
proc side_of {inst} {
    upvar east east buffered buffered
    if {[dict exists $east $inst]} { return east }
    if {$inst in [dict values $buffered]} { return west }
    return ""
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        if {[side_of $inst] ne "west"} {
            $inst setLocation {*}[neighbour_centre $inst]
        }
        snap $inst [side_of $inst]
    }
}

# The floorplan keeps the bridge, the sequencer column and the decision strip as placement
# regions, and the legaliser keeps every cell out of a region whose group it is not in. A new
# cell that lands in a region joins its group.
proc join_regions {insts} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    incr joined
                }
            }
        }
    }
    return $joined
}
puts "eco: [join_regions $new_cells] new cells join a placement region"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each new register takes the clock leaf and the scan enable of the nearest released register
# on the same clock, ungated, whose leaf has taken fewer than five new registers, so that no
# leaf's slew grows past the clock limit.
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [$inst getLocation] $clock]
}
set roots [dict create]
set leaf_loads [dict create]
foreach entry $new_registers {
    lassign $entry inst reference
    set root [clock_root [[$reference findITerm CLK] getNet]]
    if {$root eq ""} { error "eco: no ungated clock behind [$reference getName]" }
    lassign [$inst getLocation] x y
    set best {}
    foreach flop $flops {
        lassign $flop peer location clock
        lassign $location px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[dict exists $leaf_loads $clock] && [dict get $leaf_loads $clock] >= 5} continue
        if {![dict exists $roots $clock]} { dict set roots $clock [clock_root $clock] }
        if {[dict get $roots $clock] ne $root} continue
        set best $peer
        set best_distance $distance
    }
    foreach pin {CLK SE} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [[$best findITerm $pin] getNet]
    }
    dict incr leaf_loads [[$best findITerm CLK] getNet]
}
puts "eco: the new registers take [dict size $leaf_loads] clock leaves"

# The new registers of each strip join the scan chain of the released register nearest to
# them, in a row after it, each next to the one before.
proc join_chain {registers flops} {
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set candidates {}
    foreach flop $flops {
        lassign $flop peer location
        lassign $location px py
        lappend candidates [list $peer [expr {abs($px - $centre_x) + abs($py - $centre_y)}]]
    }
    set anchor {}
    foreach candidate [lsort -integer -index 1 $candidates] {
        set peer [lindex $candidate 0]
        set net [[$peer findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set next [lmap iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set iterm
        }]
        if {[llength $next] == 1 && ![string match *first_stage* [$peer getName]]} {
            set anchor $peer
            set anchor_net $net
            break
        }
    }
    if {$anchor eq ""} { error "eco: no released register to chain after" }
    set left $registers
    set order {}
    lassign [$anchor getLocation] x y
    while {[llength $left]} {
        set best {}
        foreach inst $left {
            lassign [$inst getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        lassign [$best getLocation] x y
    }
    set net $anchor_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    free [[lindex $next 0] getInst]
    [lindex $next 0] disconnect
    [lindex $next 0] connect $net
    puts "eco: [llength $order] registers in the chain after [$anchor getName], before [[[lindex $next 0] getInst] getName]"
}
set east_registers {}
set west_registers {}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    if {[side_of $inst] eq "east"} {
        lappend east_registers $inst
    } else {
        lappend west_registers $inst
    }
}
foreach registers [list $west_registers $east_registers] {
    if {[llength $registers]} {
        join_chain $registers $flops
    }
}

global_connect
check_supply_pins
write_db ${stage}_edited.odb

# The touched nets lose their wires and are routed again, and the rest of the routing stands.
proc route_touched {before stage} {
    set block [ord::get_db_block]
    lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom_layer top_layer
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

    # A route that stops with violations goes on in a further call, with the wires of the nets
    # at the violations taken up, since the router keeps a net's wire as it finds it. From the
    # second call on, the markers are first mended in place where the router can.
    for {set call 0} {$call < 6} {incr call} {
        detailed_route -output_drc ${stage}.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -or_seed $call -verbose 1
        set report [open ${stage}.drc.rpt]
        set text [read $report]
        close $report
        set violations [regexp -all {violation type} $text]
        puts "eco: $violations routing violations after call [expr {$call + 1}]"
        if {!$violations} break
        if {$call > 0 && [info commands mend_route] ne ""} {
            mend_route
            drt::check_drc -output_file ${stage}.drc.rpt
            set report [open ${stage}.drc.rpt]
            set violations [regexp -all {violation type} [read $report]]
            close $report
            puts "eco: $violations routing violations after mending"
            if {!$violations} break
        }
        foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

route_touched $before $stage
write_db ${stage}_routed.odb

# Slew, load, setup and hold of the new logic are repaired on the extracted wires, with the
# released cells kept as they are, and the nets that the repair touches are routed again.
extract_wires ${stage}.spef
report_worst_slack -max
report_worst_slack -min
set before [net_pins]
global_route -start_incremental
set kept {}
foreach name [dict keys $released] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [is_logic [$inst getMaster]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set joins_new 0
    foreach iterm [$net getITerms] {
        if {![dict exists $released [[$iterm getInst] getName]]} { set joins_new 1 }
    }
    if {!$joins_new} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { lappend repaired $inst }
}
puts "eco: [join_regions $repaired] added cells join a placement region"

# The repair legalizes its buffers and may shift a released cell by a site, which goes back,
# and the legalizer then moves the new cell instead.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    lassign [dict get $released $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setLocation {*}$location
        $inst setOrient $orient
        incr restored
    }
}
puts "eco: $restored released cells put back where they were"
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
route_touched $before $stage

check_supply_pins
save_stage

# the cells that the ECO added, new logic and repair buffers, for the record and the picture
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { lappend added [$inst getName] }
}
set out [open ${stage}_added.txt w]
puts $out [join [lsort $added] \n]
close $out
puts "eco: [llength $added] cells in the layout that release 1.0 does not hold"

extract_wires ${stage}.spef
report_stage eco1
report_worst_slack -min >> ${stage}.rpt
