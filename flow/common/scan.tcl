# Each flop is replaced by the scan flop of the same edge, drive and flavour, under its own
# name and at its own place. The scan enable is wired now and the scan inputs when the
# chains are stitched.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} { error "no net $enable_port for the scan enable" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} continue
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin ${name}__scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setOrigin {*}[$inst getOrigin]
            $scan setPlacementStatus [$inst getPlacementStatus]
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# Chains are stitched by place after global placement. The scan flops are cut into as many
# vertical stripes as there are chains, and each chain runs north through the west half of its
# stripe and back south through the east half, so that both of its ends lie at the south edge.
# SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chains {in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set chains 0
    while {[$block findBTerm "${in_port}\[$chains\]"] ne "NULL"} { incr chains }
    if {!$chains} { error "no scan ports $in_port" }

    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

        set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        connect_output_port $block "${out_port}\[$chain\]" $net
        puts "scan: chain $chain of [llength $order] flops"
    }
}

# The port leaves its tie cell and is driven by the last flop of its chain.
proc connect_output_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match CORE_TIE* [[$inst getMaster] getType]] && [llength [[$iterm getNet] getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    $bterm connect $net
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
}
