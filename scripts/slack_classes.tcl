set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check [dict get {slow max fast min} $corner]

source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "slack classes $::mode $::corner: FAIL, $message"
    exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# libraries and cells of one corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

# both levels, loaded as for the flat timing check
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tas

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} { fail "no cells under $tile" }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# worst path into every endpoint
set started [clock milliseconds]
set paths [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $paths]} { fail "no timed path" }

# Register data pins and output ports without a timed path are listed too, so that the table
# can count them. The timer's own list of endpoints also holds pins that drive nothing.
set timed {}
file mkdir [file dirname $::env(SLACK_RAW)]
set raw [open $::env(SLACK_RAW) w]
puts $raw "# $check $mode $corner"
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set timed $endpoint 1
    puts $raw [format "%s\t%.3f\t%s\t%s" $endpoint [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path target_clk]]]
}
set untimed 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set endpoint [get_full_name $pin]
    if {![dict exists $timed $endpoint]} {
        puts $raw "$endpoint\t-\t-\t-"
        incr untimed
    }
}
puts $raw "# end"
close $raw

puts [format "slack classes %s %s: %d timed endpoints, %d register data pins and ports without a timed path, %.1f s of search" \
    $mode $corner [dict size $timed] $untimed [expr {([clock milliseconds] - $started) / 1000.0}]]
