set mode $::env(HANDOFF_MODE)
set report [open $::env(HANDOFF_REPORT) w]

proc note {message} {
    puts $::report "handoff netlist $::mode: $message"
    puts "handoff netlist $::mode: $message"
}

proc fail {message} {
    note "FAIL, $message"
    close $::report
    exit 1
}

foreach name {HANDOFF_LEF HANDOFF_TOP_NETLIST HANDOFF_TILE_NETLIST HANDOFF_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# the platform's technology and cells, the SRAM and the macro's abstract
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_SRAM_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design -hier tas
set block [ord::get_db_block]
if {[$block getName] ne "tas"} { fail "the linked top is [$block getName]" }

# the abstract against the netlist's ports
set macro [[ord::get_db] findMaster tas]
if {$macro eq "NULL"} { fail "the LEF holds no macro tas" }
if {[$macro getType] ne "BLOCK"} { fail "macro tas is of class [$macro getType], not BLOCK" }
set units [expr {double([$block getDbUnitsPerMicron])}]
note [format "macro tas %.3f by %.3f um" [expr {[$macro getWidth] / $units}] [expr {[$macro getHeight] / $units}]]

set pins {}
set supplies {}
foreach terminal [$macro getMTerms] {
    set use [$terminal getSigType]
    if {$use in {POWER GROUND}} {
        dict set supplies [$terminal getName] $use
    } else {
        dict set pins [$terminal getName] [$terminal getIoType]
    }
}
if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
    fail "the macro's supply pins are {$supplies}, not VDD and VSS"
}
set ports {}
foreach terminal [$block getBTerms] {
    dict set ports [$terminal getName] [$terminal getIoType]
}
foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} { fail "port $name of the netlist is no pin of the LEF" }
    if {[dict get $pins $name] ne [dict get $ports $name]} {
        fail "$name is [dict get $pins $name] in the LEF and [dict get $ports $name] in the netlist"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} { fail "pin $name of the LEF is no port of the netlist" }
}
note "[dict size $pins] signal pins of the LEF match the ports of the netlist, supplies VDD and VSS"

# tiles from the tile netlist and SRAMs from their own views
set tiles {}
foreach instance [$block getModInsts] {
    set cells [llength [[$instance getMaster] getInsts]]
    dict set tiles [$instance getName] $cells
}
if {[lsort [dict keys $tiles]] ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
    fail "the netlist's hierarchy is {[lsort [dict keys $tiles]]}, not the eight tiles"
}
if {[llength [lsort -unique [dict values $tiles]]] != 1 || [lindex [dict values $tiles] 0] == 0} {
    fail "the tiles hold {[dict values $tiles]} cells"
}
note "eight tiles of [lindex [dict values $tiles] 0] cells each, linked from the tile netlist"

set srams 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "fakeram_256x128"} { incr srams }
}
if {$srams != 8} { fail "$srams SRAMs, not eight" }
if {![llength [get_lib_cells -quiet */fakeram_256x128]]} { fail "the SRAM has no Liberty cell" }
note "eight SRAMs from their LEF and Liberty"

# Strict mode stops the session at a name of the constraints that matches nothing.
read_sdc $::env(HANDOFF_SDC)
note "constraints of $mode read, [llength [all_clocks]] clocks"
note PASS
close $report
