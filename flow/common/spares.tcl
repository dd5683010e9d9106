# Spare cells for metal-only fixes. Each group is one run of abutting cells in a row: its
# gates, its flops, a free tie-high and tie-low cell, and one tie-low cell that holds every
# other input of the group. Outputs stay unconnected. The flops are clocked by their domain's
# clock and join no scan chain, because a flop with a tied clock is an unclocked register
# to the timer and to sign-off.

proc spare_mix {flops} {
    set mix {
        nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R
        nor2_1 NOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R
        oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_L
        buf BUFx4_ASAP7_75t_R
    }
    for {set index 0} {$index < $flops} {incr index} {
        lappend mix flop_$index SDFHx1_ASAP7_75t_R
    }
    lappend mix tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
    set cells {}
    foreach {role cell} $mix {
        lappend cells $role [[ord::get_db] findMaster $cell]
    }
    return $cells
}

proc spare_width {flops} {
    set width 0
    foreach {role master} [spare_mix $flops] {
        incr width [$master getWidth]
    }
    return $width
}

# Free stretches of each row inside a box, in database units. Fixed cells, other spares and
# placement blockages take space; movable cells do not unless the block is already legal.
proc spare_free_stretches {box legal} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set rows [$block getRows]
    set base [[[lindex $rows 0] getBBox] yMin]
    set height [[[lindex $rows 0] getBBox] dy]

    # spans taken in each row, keyed by the row's lower edge
    set taken [dict create]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || (!$legal && ![$inst isFixed])} continue
        set bbox [$inst getBBox]
        lappend spans [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        lappend spans [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    foreach span $spans {
        lassign $span left bottom right top
        if {$top <= $y0 || $bottom >= $y1 || $right <= $x0 || $left >= $x1} continue
        set row_y [expr {$base + (($bottom - $base) / $height) * $height}]
        for {} {$row_y < $top} {incr row_y $height} {
            dict lappend taken $row_y [list $left $right]
        }
    }

    set stretches {}
    foreach row $rows {
        set bbox [$row getBBox]
        set row_y [$bbox yMin]
        if {$row_y < $y0 || [$bbox yMax] > $y1} continue
        set start [expr {max([$bbox xMin], $x0)}]
        set end [expr {min([$bbox xMax], $x1)}]
        set cuts [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut left right
            if {$left > $start} { lappend stretches [list $start [expr {min($left, $end)}] $row_y $row] }
            set start [expr {max($start, $right)}]
        }
        if {$end > $start} { lappend stretches [list $start $end $row_y $row] }
    }
    return $stretches
}

# One group as near to (x, y) as the free rows of the box allow, in microns, with its flops on
# the clock net given.
proc add_spare_group {name x y box flops clock {legal 0}} {
    set block [ord::get_db_block]
    set box_dbu [lmap value $box { ord::microns_to_dbu $value }]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set width [spare_width $flops]

    set best {}
    foreach stretch [spare_free_stretches $box_dbu $legal] {
        lassign $stretch start end row_y row
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set left [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
        set right [expr {$end - $width}]
        if {$right < $left} continue
        set want [expr {min(max($x - $width / 2, $left), $right)}]
        set want [expr {$origin + (($want - $origin) / $site) * $site}]
        if {$want < $left} { set want $left }
        set cost [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $want $row_y [$row getOrient]]
        }
    }
    if {$best eq ""} { fail_flow "no free row for spare group $name in [join $box { }]" }
    lassign $best cost at row_y orient

    set net [odb::dbNet_create $block spare_${name}_tied]
    foreach {role master} [spare_mix $flops] {
        set inst [odb::dbInst_create $block $master spare_${name}_$role]
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        set at [expr {$at + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
            if {$role eq "tie"} { $iterm connect $net }
        }
        # The tree builder stops at a flop that may not be touched, so flops are held by
        # their placement status alone.
        if {![string match flop_* $role]} { $inst setDoNotTouch 1 }
    }
    $net setDoNotTouch 1

    # A group inside a fence joins the fence's group, because the legalizer keeps every other
    # cell out of a fenced region.
    set members [lmap {role master} [spare_mix $flops] { $block findInst spare_${name}_$role }]
    foreach region [$block getRegions] {
        foreach region_box [$region getBoundaries] {
            set inside 1
            foreach inst $members {
                set bbox [$inst getBBox]
                if {[$bbox xMin] < [$region_box xMin] || [$bbox xMax] > [$region_box xMax] ||
                    [$bbox yMin] < [$region_box yMin] || [$bbox yMax] > [$region_box yMax]} { set inside 0 }
            }
            if {$inside && [llength [$region getGroups]]} {
                foreach inst $members { [lindex [$region getGroups] 0] addInst $inst }
            }
        }
    }
    puts [format "spares: group %s with %d flops at %.3f %.3f" $name $flops \
        [ord::dbu_to_microns [expr {$at - $width}]] [ord::dbu_to_microns $row_y]]
}

# The box in microns of the cells that groups serve, which their groups keep inside. A box
# narrower than a group is widened about its middle to the group's width and a site either
# side, so that a run on the sites fits.
proc spare_region {insts flops} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set bbox [$inst getBBox]
        lappend xs [$bbox xMin] [$bbox xMax]
        lappend ys [$bbox yMin] [$bbox yMax]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set width [expr {[spare_width $flops] + 2 * $site}]
    if {$right - $left < $width} {
        set left [expr {($left + $right - $width) / 2}]
        set right [expr {$left + $width}]
    }
    lmap value [list $left [tcl::mathfunc::min {*}$ys] $right [tcl::mathfunc::max {*}$ys]] { ord::dbu_to_microns $value }
}

# Positions for count groups over a set of placed cells: the cells are cut into count parts of
# equal number along the longer side of their spread, and each group goes to the median of
# its part.
proc spare_positions {insts count} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength $points] < $count} { fail_flow "[llength $points] cells for $count spare groups" }
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set positions {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $points] / $count}]
        set last [expr {($part + 1) * [llength $points] / $count - 1}]
        set chunk [lrange $points $first $last]
        set middle [expr {[llength $chunk] / 2}]
        set x [lindex [lsort -real [lmap point $chunk { lindex $point 0 }]] $middle]
        set y [lindex [lsort -real [lmap point $chunk { lindex $point 1 }]] $middle]
        lappend positions [list $x $y]
    }
    return $positions
}

proc spare_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { incr count }
    }
    return $count
}
