source $::env(FLOW_COMMON)/load.tcl
source $::env(TAS_FLOW)/geometry.tcl

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# M4 tracks for pins on the west and east edges, M5 and M7 tracks for the north and south edges
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# The core clock enters on the west edge at the height of the middle channel, along which
# its trunk runs to the tiles. The reset sits beside it.
set clock_y [on_track $middle_y 0.012 0.048]
place_pin -pin_name core_clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [expr {$clock_y + 0.96}]] -force_to_die_boundary

# The fabric clock enters on the north edge over the bridge, with its reset beside it.
set bridge_x [on_track [expr {$input_width / 2}] 0.012 0.048]
place_pin -pin_name hclk -layer M5 -location [list $bridge_x $die_height] -force_to_die_boundary
place_pin -pin_name hresetn -layer M5 -location [list [expr {$bridge_x + 0.96}] $die_height] -force_to_die_boundary

# estimates below the clock and requests above it, on the west edge
set_io_pin_constraint -pin_names [port_names est_*] -region left:2-[expr {$middle_y - 4}]
set_io_pin_constraint -pin_names [port_names req_*] -region left:[expr {$middle_y + 4}]-[expr {$die_height - 2}]

# AHB-Lite over the bridge in the north-west corner, from the edge to the first SRAM channel
set_io_pin_constraint -pin_names [port_names ahb_*] -region top:2-[expr {[lindex $sram_columns 1 0] - 2}]

# decisions on the east edge, over the strip of the row merge
set_io_pin_constraint -pin_names [port_names dec_*] -region right:[expr {$middle_y - 40}]-[expr {$middle_y + 40}]

# scan and test on the south edge, under the west region and the sequencer strip
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:2-[expr {$tile_west - 2}]

# keep-outs over the M5 and M7 straps on the north and south edges
set keepouts {}
foreach strap [list $m5_strap $m7_strap] {
    set span [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
    for {set x [dict get $strap offset]} {$x < $die_width} {set x [expr {$x + [dict get $strap pitch]}]} {
        set x0 [format %.3f [expr {max(0.0, $x - 0.2)}]]
        set x1 [format %.3f [expr {min($die_width, $x + $span + 0.2)}]]
        lappend keepouts -exclude top:$x0-$x1 -exclude bottom:$x0-$x1
    }
}

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 0.384 {*}$keepouts

save_stage
