# cells of a netlist by threshold flavour
set netlist [open [lindex $argv 0]]
set counts [dict create L 0 R 0 SL 0]
set total 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
close $netlist
puts "cells $total"
dict for {flavour count} $counts {
    puts [format "flavour_%s_pct %.1f" $flavour [expr {$total ? 100.0 * $count / $total : 0}]]
}
