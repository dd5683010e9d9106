# Power of the spare cells in the routed macro at the typical corner: both levels loaded flat
# with their parasitics, as for flat timing. The spares' inputs are tied, so they switch
# nothing; they leak, and the spare flops' clock pins toggle with the free-running clocks.

source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "spare power: FAIL, $message"
    exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tas

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# sums of internal, switching and leakage power in W over a list of instances
proc sums {cells} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach cell $cells {
        lassign [sta::instance_power $cell [sta::cmd_corner]] a b c
        set internal [expr {$internal + $a}]
        set switching [expr {$switching + $b}]
        set leakage [expr {$leakage + $c}]
    }
    return [list $internal $switching $leakage]
}

set tile_spares {}
foreach tile $tiles {
    set tile_spares [concat $tile_spares [get_cells -quiet $tile/spare_*]]
}
set groups [list "tile spares, eight tiles" $tile_spares "top spares" [get_cells -quiet spare_*]]
set total 0
foreach {label cells} $groups {
    if {![llength $cells]} { fail "no $label" }
    incr total [llength $cells]
}
puts [format "%-26s %6s %12s %12s %12s" group cells "internal uW" "switch uW" "leakage uW"]
foreach {label cells} $groups {
    lassign [sums $cells] internal switching leakage
    puts [format "%-26s %6d %12.2f %12.2f %12.2f" $label [llength $cells] \
        [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
}
puts "spare power: $total spare cells, typical corner, default activity, clocks from the constraints"
