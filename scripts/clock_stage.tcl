set corner $::env(CLOCK_STAGE_CORNER)

proc fail {message} {
    puts "clock stage $::corner: FAIL, $message"
    exit 1
}

foreach lib $::env(CLOCK_STAGE_LIBS) {
    read_liberty $lib
}
if {![file readable $::env(CLOCK_STAGE_DB)]} { fail "cannot read $::env(CLOCK_STAGE_DB)" }
read_db $::env(CLOCK_STAGE_DB)

# The port budgets count from the registers' mean clock arrival, which the constraints
# measure when they are read, so they are read again once the wires are estimated.
read_sdc $::env(CLOCK_STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLOCK_STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(CLOCK_STAGE_FILE) w]

# worst slack over every path group
proc worst {check args} {
    set slacks [lmap path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
        get_property $path slack }]
    if {![llength $slacks]} { return "none" }
    format %.1f [tcl::mathfunc::min {*}$slacks]
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc rise {pin property} {
    format %.1f [get_property $pin ${property}_max_rise]
}

# clock network from the core clock port
# Each sink is kept with its group and the clock gate above it, if any.
set sinks {}
set tree {}
proc walk {net level gate} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            lappend ::sinks [list $iterm [expr {$name eq "tas_tile" ? "tiles" : "srams"}] $gate]
        } elseif {[string match ICG* $name]} {
            lappend ::sinks [list $iterm gates $gate]
            lappend ::tree [list $inst $level gate]
            walk [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [$inst getName]
        } elseif {[$master isSequential]} {
            lappend ::sinks [list $iterm [expr {$gate eq "" ? "registers" : "gated_registers"}] $gate]
        } else {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} { set output $term }
            }
            lappend ::tree [list $inst $level buffer]
            walk [$output getNet] [expr {$level + 1}] $gate
        }
    }
}
walk [[$block findBTerm core_clk] getNet] 1 ""

# SRAMs
foreach sink $sinks {
    lassign $sink iterm group
    if {$group ne "srams"} continue
    set macro [[$iterm getInst] getName]
    set pin [pin_of $iterm]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set inputs [get_pins $macro/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap input $inputs { get_full_name $input }] $macro/clk]
    puts $out [format "sram %s driver %s driver_master %s arrival_ps %s slew_ps %s read_setup_ps %s input_setup_ps %s input_hold_ps %s" \
        $macro [$driver getName] [[$driver getMaster] getName] [rise $pin arrival] [rise $pin slew] \
        [worst max -through [get_pins $macro/rd_out*]] [worst max -to [get_pins $inputs]] [worst min -to [get_pins $inputs]]]
}

# clock gates
foreach item $tree {
    lassign $item inst level kind
    if {$kind ne "gate"} continue
    set name [$inst getName]
    set fanout [llength [lsearch -all -index 2 -exact $sinks $name]]
    puts $out [format "gate %s master %s level %d sinks %d clock_arrival_ps %s enable_setup_ps %s enable_hold_ps %s" \
        $name [[$inst getMaster] getName] $level $fanout [rise [get_pins $name/CLK] arrival] \
        [worst max -to [get_pins $name/ENA]] [worst min -to [get_pins $name/ENA]]]
}

# the top as a whole
puts $out [format "top setup_ps %s hold_ps %s" [worst max] [worst min]]

# insertion by group of sinks
# It is read without the derates, as the routed clock report reads it.
unset_timing_derate
set groups [dict create]
foreach sink $sinks {
    lassign $sink iterm group
    dict lappend groups $group [get_property [pin_of $iterm] arrival_max_rise]
}
dict for {group arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "group %s count %d min_ps %.1f mean_ps %.1f max_ps %.1f" $group [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# logic cells and their SLVT share
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $out [format "cells top logic %d slvt %d slvt_pct %.1f" $logic $slvt [expr {100.0 * $slvt / $logic}]]

# buffers of the tree, with their power at this corner
set cells [lmap item $tree { [lindex $item 0] getName }]
with_output_to_variable text { report_power -instances [get_cells $cells] -digits 6 }
set power [dict create]
foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        dict set power [lindex $line 4] [lindex $line 3]
    }
}
foreach item $tree {
    lassign $item inst level kind
    set name [$inst getName]
    if {![dict exists $power $name]} { fail "no power of $name in the report" }
    puts $out [format "tree %s master %s level %d kind %s power_uw %.3f" $name [[$inst getMaster] getName] \
        $level $kind [expr {1e6 * [dict get $power $name]}]]
}
with_output_to_variable text { report_power }
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
        fail "no power of the group $group in the report"
    }
    lappend groups [string tolower $group]_mw [format %.3f [expr {1e3 * $total}]]
}
puts $out "power $groups"
close $out
puts "clock stage $corner: [llength $sinks] clock sinks, [llength $tree] cells in the tree"
