# The routed top of the ECO, read from its spliced DEF into a new database
source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
read_def [file rootname $::env(FLOW_STAGE_IN)].def
set block [ord::get_db_block]

# Reading a DEF lists the members of each group last to first. They are put back in the
# order of release 2.1, so that the ECO's DEF differs from it only in the ECO's nets.
foreach group [$block getGroups] {
    set members [$group getInsts]
    foreach inst $members {
        $group removeInst $inst
    }
    foreach inst [lreverse $members] {
        $group addInst $inst
    }
}

# A DEF lists the supply pins first, so reading one puts them ahead of the signal pins, and
# the abstract would list them in another order than release 2.1's. They are made again last.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

# dont_touch as the edit left it
set list [open $::env(ECO_DONT_TOUCH)]
while {[gets $list line] >= 0} {
    if {![regexp {^(inst|net) (.+)$} $line -> kind name]} { error "ECO 2 load: cannot read $line" }
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "ECO 2 load: no $kind $name" }
    $object setDoNotTouch 1
}
close $list

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}
