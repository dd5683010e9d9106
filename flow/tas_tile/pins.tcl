source $::env(FLOW_COMMON)/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]

# West and east pins pair up at one height, so that each hop is a straight M4 wire across
# the channel. Bits of a bus stay together, spread evenly over the middle of the edge.
set west [lsort -dictionary [lmap port [get_ports west_*] {get_full_name $port}]]
set pitch 0.432
set y [expr {round(($height - $pitch * ([llength $west] - 1)) / 2 / 0.048) * 0.048}]
foreach name $west {
    set twin [regsub {^west_} $name east_]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $twin -layer M4 -location [list $width $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# Clock, reset, tile index and scan face the middle channel of the top, with the clock in
# the middle of the edge and the rest on either side of it.
set middle [expr {round($width / 2 / 0.036) * 0.036}]
place_pin -pin_name core_clk -layer M3 -location [list $middle 0] -force_to_die_boundary
set step 0.864
set offset 2
foreach name [lsort -dictionary [lmap port [get_ports {rst_n tile_id* scan_*}] {get_full_name $port}]] {
    set side [expr {$offset % 2 ? 1 : -1}]
    set x [expr {$middle + $side * ($offset / 2) * $step}]
    place_pin -pin_name $name -layer M3 -location [list $x 0] -force_to_die_boundary
    incr offset
}

save_stage
