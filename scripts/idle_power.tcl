set started [clock milliseconds]
source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "idle power: FAIL, $message"
    exit 1
}

foreach name {IDLE_TOP_NETLIST IDLE_TILE_NETLIST IDLE_TOP_SPEF IDLE_TILE_SPEF IDLE_SAIF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# typical libraries and cells
foreach lib $::env(IDLE_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(IDLE_LEFS) {
    read_lef $lef
}

# The tile's netlist is read first, so that every u_tile links to the tile's gates.
read_verilog $::env(IDLE_TILE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design -hier tas

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} { fail "no cells under $tile" }
}

# parasitics, the top's and one set per tile
read_spef $::env(IDLE_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(IDLE_TILE_SPEF)
}
set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }

# both clocks at their periods, the ports as the interface gives them
create_clock -name core_clk -period $::env(IDLE_CORE_PERIOD) [get_ports core_clk]
create_clock -name hclk -period $::env(IDLE_BUS_PERIOD) [get_ports hclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# activity of the window
set saif [open $::env(IDLE_SAIF)]
set head [read $saif 4096]
close $saif
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $head -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    fail "no timescale or duration in $::env(IDLE_SAIF)"
}
set window_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
read_saif -scope $::env(IDLE_SAIF_SCOPE) $::env(IDLE_SAIF)

# Pins that a clock reaches through buffers alone take that clock's activity in place of the
# file's, and pins past a clock gate take the file's. Both clocks run at their periods through
# the window, so the former count as annotated.
set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
set pins [get_pins -of_objects $cells]
set origins {saif 0 clock 0}
foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set from_window [dict get $origins saif]
set from_clocks [dict get $origins clock]
set without [expr {[llength $pins] - $from_window - $from_clocks}]
set share [expr {100.0 * ($from_window + $from_clocks) / [llength $pins]}]

# An enabled SRAM would draw its read or write energy, which the measure leaves out.
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
set enabled 0
foreach macro $macros {
    lassign [get_property [get_pins -of_objects $macro -filter "name == ce_in"] activity] density duty
    if {$density > 0 || $duty > 0} { incr enabled }
}

# Cells of the clock network are found from the clock ports through buffers, inverters
# and the clock pins of clock gates, the gated branches included, and into each tile
# through its clock pin.
set tree {}
set nets [get_nets -of_objects [get_ports {core_clk hclk}]]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            lappend next {*}[get_nets -quiet [get_full_name $pin]]
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tree $name]} continue
        if {[get_property $cell is_clock_gate]} {
            if {[get_property $pin name] ne "CLK"} continue
            dict set tree $name "clock gates"
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict set tree $name "clock tree"
        } else {
            continue
        }
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set nets $next
}

# power of every cell in mW, summed by part and by kind
proc add_power {key figures} {
    if {![dict exists $::sums $key]} { dict set ::sums $key {0.0 0.0 0.0} }
    dict set ::sums $key [lmap sum [dict get $::sums $key] figure $figures { expr {$sum + $figure} }]
}

set corner [sta::cmd_corner]
set sums {}
set rows {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {[regexp {^(u_tile\d)/} $name -> part]} {
        set level tiles
    } else {
        set part "top own cells"
        set level top
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set part "SRAM macros"
        set kind "SRAM macros"
    } elseif {[dict exists $tree $name]} {
        set kind [dict get $tree $name]
    } elseif {[get_property $cell is_sequential]} {
        set kind "registers"
    } else {
        set kind "other logic"
    }
    lassign [sta::instance_power $cell $corner] internal switching leakage
    set figures [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    lappend rows [list [tcl::mathop::+ {*}$figures] {*}$figures $kind [get_property $cell ref_name] $name]
    add_power $part $figures
    if {$kind ne "SRAM macros"} {
        add_power "$level $kind" $figures
        if {$level eq "tiles"} { add_power tiles $figures }
        add_power "idle logic" $figures
    }
}
set parts [concat $tiles tiles {"top own cells"} {"idle logic"} {"SRAM macros"}]
foreach part $parts {
    if {![dict exists $sums $part]} { fail "no power figures for $part" }
}

# every cell, the largest first
set out [open $::env(IDLE_INSTANCES) w]
puts $out [format "%12s %12s %12s %12s  %-14s %-26s %s" "total uW" "internal uW" "switching uW" "leakage uW" kind cell instance]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row total internal switching leakage kind ref name
    puts $out [format "%12.4f %12.4f %12.4f %12.4f  %-14s %-26s %s" [expr {$total * 1e3}] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [string map {" " _} $kind] $ref $name]
}
close $out

proc power_line {label figures} {
    lassign $figures internal switching leakage
    return [format "%-24s %12.4f %12.4f %12.4f %12.4f" $label $internal $switching $leakage \
        [expr {$internal + $switching + $leakage}]]
}

set report [open $::env(IDLE_REPORT) w]
puts $report "idle power at the typical corner"
puts $report [format "%-24s %s" "top netlist" $::env(IDLE_TOP_NETLIST)]
puts $report [format "%-24s %s" "tile netlist" $::env(IDLE_TILE_NETLIST)]
puts $report [format "%-24s %s" "top parasitics" $::env(IDLE_TOP_SPEF)]
puts $report [format "%-24s %s" "tile parasitics" $::env(IDLE_TILE_SPEF)]
puts $report [format "%-24s %s" "activity" $::env(IDLE_SAIF)]
puts $report [format "%-24s %.3f ns" "window" $window_ns]
foreach clock {core_clk hclk} {
    puts $report [format "%-24s %.3f ps" "clock $clock" [get_property [get_clocks $clock] period]]
}
puts $report [format "%-24s %d" "pins" [llength $pins]]
puts $report [format "%-24s %d" "pins from the window" $from_window]
puts $report [format "%-24s %d" "pins from the clocks" $from_clocks]
puts $report [format "%-24s %d" "pins without activity" $without]
puts $report [format "%-24s %.2f %%" "activity share" $share]
puts $report [format "%-24s %d of %d" "SRAMs enabled" $enabled [llength $macros]]
puts $report ""
puts $report [format "%-24s %12s %12s %12s %12s" part "internal mW" "switching mW" "leakage mW" "total mW"]
foreach part $parts {
    puts $report [power_line $part [dict get $sums $part]]
}
puts $report ""
puts $report [format "%-24s %12s %12s %12s %12s" kind "internal mW" "switching mW" "leakage mW" "total mW"]
foreach level {tiles top} {
    foreach kind {"clock tree" "clock gates" "registers" "other logic"} {
        if {[dict exists $sums "$level $kind"]} {
            puts $report [power_line "$level $kind" [dict get $sums "$level $kind"]]
        }
    }
}
close $report

foreach part {tiles "top own cells" "idle logic" "SRAM macros"} {
    puts [format "idle power: %-14s %8.3f mW" $part [tcl::mathop::+ {*}[dict get $sums $part]]]
}
puts [format "idle power: activity share %.2f %%, window %.1f ns" $share $window_ns]

# time and peak memory of this session
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "idle power: analysis %.0f s, peak %.2f GB" [expr {([clock milliseconds] - $started) / 1e3}] [expr {$peak / 1048576.0}]]
