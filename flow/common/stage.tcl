proc save_stage {} {
    set odb $::env(FLOW_STAGE_OUT)
    write_def [file rootname $odb].def
    write_db $odb
}

proc is_logic {master} {
    expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

proc flavour_share {flavour} {
    set total 0
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_logic $master]} continue
        incr total
        if {[string match "*_ASAP7_75t_$flavour" [$master getName]]} { incr found }
    }
    return [expr {$total ? 100.0 * $found / $total : 0.0}]
}

proc report_stage {name {timing 1}} {
    set block [ord::get_db_block]
    set cells 0
    set area 0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight]}]
        if {[is_logic $master]} {
            incr cells
            set area [expr {$area + $size}]
        } else {
            set taps [expr {$taps + $size}]
        }
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area [expr {$area / $units / $units}]
    set taps [expr {$taps / $units / $units}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

    set report [file rootname $::env(FLOW_STAGE_OUT)].rpt
    set out [open $report w]
    puts $out "stage $name"
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.1f" $area]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "tap_area_um2 %.1f" $taps]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $taps) / $core_area}]]
    foreach flavour {L R SL} {
        puts $out [format "flavour_%s_pct %.1f" $flavour [flavour_share $flavour]]
    }
    close $out
    if {!$timing} return
    report_worst_slack -max >> $report
    report_tns >> $report
    report_checks -path_delay max -group_path_count 10 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
}

# Sign-off asks for a buffer at every port that switches, and the setup repair takes out
# buffers that do not pay, so the port buffers are kept as they are.
proc keep_port_buffers {} {
    set port_buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend port_buffers [[$iterm getInst] getName]
            }
        }
    }
    set_dont_touch [get_cells $port_buffers]
}

# The clock gate that a clock port drives, found by its pins: CLK on the port's net, GCLK out.
proc root_clock_gate {port} {
    set gates {}
    foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
        set output [[$iterm getInst] findITerm GCLK]
        if {[[$iterm getMTerm] getName] eq "CLK" && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} { error "[llength $gates] clock gates on the net of $port, where one is the root" }
    return [lindex $gates 0]
}
