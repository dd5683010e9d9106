source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set block [ord::get_db_block]
set stage [file rootname $::env(FLOW_STAGE_OUT)]

proc stop {message} {
    puts "ECO 2 edit: $message"
    error "ECO 2 edit: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { stop "no pin $pin on $inst_name" }
    return $iterm
}

# instance names as the plan writes them, without the database's escapes
proc iterm_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# plan
set reads {}
set pins {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        read { lappend reads [lrange $line 1 end] }
        pin { lappend pins [lrange $line 1 end] }
        default { stop "unknown plan line: $line" }
    }
}
close $plan

set in_use {}
set list [open $::env(ECO_SPARES)]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} { lappend in_use [string trim $line] }
}
close $list

# the netlist around the register, as the plan reads it
foreach entry $reads {
    set loads [lassign $entry net_name driver pin master]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { stop "no net $net_name" }
    set found_driver {}
    set found_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found_driver "[iterm_name $iterm] [[[$iterm getInst] getMaster] getName]"
        } else {
            lappend found_loads [iterm_name $iterm]
        }
    }
    if {$found_driver ne [list "$driver/$pin $master"]} {
        stop "$net_name is driven by $found_driver, not by $driver/$pin $master"
    }
    if {[lsort $found_loads] ne [lsort $loads]} {
        stop "$net_name loads [lsort $found_loads], not [lsort $loads]"
    }
    if {[llength [$net getBTerms]]} { stop "$net_name reaches a port" }
}

# spares in use: on their group's tie net, outputs open
set tie_nets {}
foreach name $in_use {
    set inst [find_inst $name]
    if {![regexp {^(spare_[a-z]+_\d+)_} $name -> group]} { stop "$name is not a spare" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_tied"} {
                stop "[iterm_name $iterm] is not on ${group}_tied"
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            stop "[iterm_name $iterm] is already connected"
        }
    }
    if {"${group}_tied" ni $tie_nets} { lappend tie_nets ${group}_tied }
}
foreach entry $pins {
    lassign $entry inst_name pin net_name
    if {[string match spare_* $inst_name] && $inst_name ni $in_use} {
        stop "$inst_name is not on the list of spares in use"
    }
}

# released from dont_touch: the spares in use and their tie nets
foreach name $in_use {
    [find_inst $name] setDoNotTouch 0
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 0
}

# rewiring
set touched $tie_nets
foreach entry $pins {
    lassign $entry inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { stop "[$old getName] is dont_touch" }
        if {[$old getName] ni $touched} { lappend touched [$old getName] }
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} { stop "no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {$net_name ni $touched} { lappend touched $net_name }
    $iterm connect $net
    puts "ECO 2 edit: [iterm_name $iterm] to $net_name"
}

# The touched nets lose their wires and are routed again. No other net and no cell changes.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open ${stage}_nets.txt w]
puts $out [join [lsort $touched] "\n"]
close $out
puts "ECO 2 edit: [llength $pins] pins connected, [llength $touched] nets to route"

# A DEF does not carry dont_touch, so the routed database takes it from this list.
set out [open ${stage}_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $out "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $out "net [$net getName]" }
}
close $out

save_stage
