set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "handoff timing $::view $::corner: FAIL, $message"
    exit 1
}

set inputs {HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_SDC}
if {$view eq "flat"} {
    lappend inputs HANDOFF_TILE_NETLIST HANDOFF_TILE_SPEF
}
foreach name $inputs {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

# libraries and cells of one corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}

# The flat view links every u_tile to the tile's gates, the model's own view to the tile's
# timing view, as the model was written.
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
if {$view eq "flat"} {
    read_verilog $::env(HANDOFF_TILE_NETLIST)
    read_verilog $::env(HANDOFF_TOP_NETLIST)
    link_design -hier tas
    foreach tile $tiles {
        if {![llength [get_cells -quiet $tile/*]]} { fail "no cells under $tile" }
    }
} else {
    read_verilog $::env(HANDOFF_TOP_NETLIST)
    link_design tas
    foreach tile $tiles {
        if {[get_property [get_cells $tile] ref_name] ne "tas_tile"} { fail "$tile is not the tile's timing view" }
    }
}

read_spef $::env(HANDOFF_TOP_SPEF)
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
    }
}
set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }

# The constraints are read as the model was written from them, with the tree built and the
# exceptions of the clock crossings taken off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks core_clk]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks hclk]

set figures [open $::env(HANDOFF_FIGURES) w]
proc figure {args} {
    puts $::figures [join $args " "]
}
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# Setup and hold of an input as the model gives them: the data delay from the port against
# the capture clock's latency, with the register's own check and no uncertainty.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $port]]]]
    figure port $port input $loads
    foreach edge {rise fall} {
        foreach side {max min} {
            set found {}
            foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {![$end is_check]} continue
                set start [lindex [$end points] 0]
                set delay [expr {[$end data_arrival_time] - [$start arrival]}]
                set latency [$end target_clk_delay]
                set margin [expr {$side eq "max" ? $delay - $latency + [$end margin] : $latency - $delay + [$end margin]}]
                set clock_edge [$end target_clk_edge]
                set key "[$end check_role] [get_name [$clock_edge clock]] [$clock_edge transition]"
                if {![dict exists $found $key] || $margin > [lindex [dict get $found $key] 0]} {
                    dict set found $key [list $margin [get_full_name [$end pin]]]
                }
            }
            dict for {key entry} $found {
                lassign $entry margin pin
                figure check $port {*}$key $edge [ps $margin] $pin
            }
        }
    }
}

# The model's delays carry no derate, as the timer that reads them sets its own.
unset_timing_derate

# clock-to-output at each clock edge, late and early
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $port]] -filter "direction == output"]
    set constant ""
    if {[llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set library_pin [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $driver lib_pin_name]]
        if {[llength $library_pin] && [get_property $library_pin function] in {0 1}} {
            set constant [get_property $library_pin function]
        }
    }
    figure port $port output [llength $drivers] {*}$constant
    with_output_to_variable text { report_arrival -digits 3 [get_ports $port] }
    foreach line [split [string trim $text] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark rise_early rise_late fall_early fall_late]} {
            fail "cannot read the arrival at $port: $line"
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        figure output $port $clock $clock_edge rise $rise_early $rise_late
        figure output $port $clock $clock_edge fall $fall_early $fall_late
    }
}

# Insertion delay from each clock pin to the registers, with the tile's own tree counted in
# when the tile is a timing view.
foreach clock {core_clk hclk} {
    if {$view eq "flat"} {
        with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
    } else {
        with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 3 }
    }
    set lines [split $text "\n"]
    foreach edge {rise fall} {
        set first [lsearch -exact $lines "$edge -> $edge"]
        if {$first < 0} { fail "no $edge latency of $clock in the report" }
        set pins {}
        set total ""
        foreach line [lrange $lines $first+1 end] {
            if {[regexp {^\s*(-?[\d.]+)\s+network latency (\S+)$} $line -> time pin]} {
                lappend pins $pin
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
                set total [list $early $late]
                break
            }
        }
        if {$total eq "" || [llength $pins] != 2} { fail "cannot read the $edge latency of $clock" }
        figure insertion $clock $edge {*}$total {*}$pins
    }
}
close $figures
puts "handoff timing $view $corner: figures written"
