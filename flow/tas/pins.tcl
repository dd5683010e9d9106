source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/geometry.tcl

# Release 2.0 is a drop-in for release 1.1, so every signal pin takes the layer and the
# rectangle that the LEF of release 1.1 gives it. Those pins were placed by side: the clock
# and reset on the west edge at the middle channel, estimates below them and requests above,
# AHB-Lite and the fabric clock on the north edge over the bridge, decisions on the east edge
# over the row merge, scan and test on the south edge, clear of the straps. The pin placer,
# run on the netlist of release 2.0, moved 150 of the 261 pins. The shapes are drawn as the
# table gives them, because some are an odd number of grid units high and a pin placed by its
# centre would come out one unit off.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open $::env(TAS_FLOW)/pins_release_1_1.txt]
set placed {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    if {$name eq "size"} {
        if {abs($layer - $die_width) > 0.001 || abs($x0 - $die_height) > 0.001} {
            fail_flow "the pin table is for a die of $layer x $x0 um, not $die_width x $die_height um"
        }
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail_flow "release 1.1 has a pin $name that the netlist lacks" }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus FIRM
    lappend placed $name
}
close $table

set missing {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} { lappend missing [get_full_name $port] }
}
if {[llength $missing]} { fail_flow "no pin of release 1.1 for [join $missing {, }]" }
puts "pins: [llength $placed] placed as in release 1.1"

save_stage
