source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TAS_FLOW)/geometry.tcl
source $::env(TAS_FLOW)/balance.tcl

set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx4_ASAP7_75t_L

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tile clock pins come off the port net
set tile_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tas_tile"} {
        lappend tile_pins $iterm
    }
}
foreach iterm $tile_pins {
    $iterm disconnect
}

# clock gates
# A gate whose output drives an SRAM clock pin comes off the port net too and is placed at
# that pin. The nets behind the other gates get trees of their own.
set sram_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sram ""
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set sram $iterm
        }
    }
    if {$sram eq ""} {
        lappend gated_nets [$gated_net getName]
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $core_net} {
        fail_flow "the SRAM gate [$inst getName] is not clocked from the port"
    }
    [$inst findITerm CLK] disconnect
    lappend sram_gates [list $inst $sram]
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "tas_tile"} { incr srams }
}
if {[llength $sram_gates] != $srams} {
    fail_flow "[llength $sram_gates] of $srams SRAMs have a clock gate of their own"
}
puts "clock: [llength $tile_pins] tile pins, [llength $sram_gates] SRAM gates, [llength $gated_nets] other gates"

# Tile trunk. The tile clock pins face the middle channel, a north and a south pin in each
# tile column. Repeaters carry the clock from the west edge along the channel to the centre
# of the tile array, where equal branches fan out to a tap in each column, so that every
# tile pin sees the same stages and the same length of wire.
set column_pins [dict create]
foreach iterm $tile_pins {
    dict lappend column_pins [format %.3f [lindex [pin_center $iterm] 0]] $iterm
}
set columns {}
dict for {x pins} $column_pins {
    lappend columns [list $x $pins]
}
set columns [lsort -real -index 0 $columns]

proc build_branch {name input columns} {
    set x0 [lindex $columns 0 0]
    set x1 [lindex $columns end 0]
    if {[llength $columns] == 1} {
        set net [clock_buffer $name $::tap_buffer $x0 $::middle_y $input]
        foreach iterm [lindex $columns 0 1] {
            $iterm connect $net
        }
        return
    }
    set net [clock_buffer $name $::trunk_buffer [expr {($x0 + $x1) / 2}] $::middle_y $input]
    set half [expr {[llength $columns] / 2}]
    build_branch ${name}_west $net [lrange $columns 0 [expr {$half - 1}]]
    build_branch ${name}_east $net [lrange $columns $half end]
}

set trunk_start 2.0
set trunk_end [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}]
set trunk_step 65.0
set repeaters [expr {int(ceil(($trunk_end - $trunk_start) / $trunk_step)) - 1}]
set trunk_nets [list [clock_buffer core_clk_trunk $trunk_buffer $trunk_start $middle_y $core_net]]
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$trunk_start + $index * ($trunk_end - $trunk_start) / ($repeaters + 1)}]
    lappend trunk_nets [clock_buffer core_clk_trunk_$index $trunk_buffer $x $middle_y [lindex $trunk_nets end]]
}
build_branch core_clk_tiles [lindex $trunk_nets end] $columns

# register tree, from a root of its own beside the port
set register_root [clock_buffer core_clk_registers $trunk_buffer $trunk_start \
    [expr {$middle_y - 2 * $row_height}] $core_net]
foreach iterm [$core_net getITerms] {
    if {[[$iterm getInst] getName] ni {core_clk_trunk core_clk_registers}} {
        $iterm connect $register_root
    }
}

# The trees behind the gates are built first, so that the register tree then balances
# their registers against the free ones. Built in the same call, each gated tree was
# balanced on its own, and its registers came up to 250 ps after the rest. The gated trees
# are held while the register tree is built, or it speeds them up with large SLVT buffers
# (1.1 mW more).
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets \
        -root_buf $trunk_buffer -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 25
    set gated_buffers [get_cells clkbuf*]
    set_dont_touch $gated_buffers
}
clock_tree_synthesis -clk_nets [list [$register_root getName] hclk] \
    -root_buf $trunk_buffer -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 25
if {[llength $gated_nets]} {
    unset_dont_touch $gated_buffers
}

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend register_pins $iterm
    }
}

# register tree, buffers only
set tree_buffers {}
set tree_nets [list $register_root]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend tree_buffers $inst
        lappend tree_nets [[$inst findITerm Y] getNet]
    }
}

# SRAM gates
# Each gate drives its SRAM clock pin straight, so it is sized for the pin's slew limit and
# placed at the pin. Its clock comes from a copy of the nearest leaf that clocks registers,
# placed beside it and fed from the level of the leaf's branch that brings the SRAM pin
# nearest to the leaf's own arrival. The gate so takes its clock early by its own delay, and
# the SRAM is clocked with the flops around it.
proc rise_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set sram_gate_master ICGx8DC_ASAP7_75t_R
estimate_parasitics -placement
foreach item $sram_gates {
    lassign $item gate sram
    lassign [pin_center $sram] sram_x sram_y
    set leaf ""
    foreach inst $tree_buffers {
        set registers 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr registers }
        }
        if {!$registers} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs([ord::dbu_to_microns $x] - $sram_x) + abs([ord::dbu_to_microns $y] - $sram_y)}]
        if {$leaf eq "" || $distance < $nearest} {
            set leaf $inst
            set nearest $distance
        }
    }
    set target [rise_arrival [$leaf findITerm Y]]

    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    $gate setLocation [ord::microns_to_dbu [snap $sram_x $site_width]] [ord::microns_to_dbu [snap $sram_y $row_height]]
    $gate setPlacementStatus PLACED
    set name core_clk_[string map {. _} [$gate getName]]
    set net [[$leaf findITerm A] getNet]
    [$gate findITerm CLK] connect [clock_buffer $name [[$leaf getMaster] getName] $sram_x $sram_y $net]
    set copy [[$block findInst $name] findITerm A]

    set levels 0
    set best ""
    while 1 {
        $copy connect $net
        estimate_parasitics -placement
        set error [expr {[rise_arrival $sram] - $target}]
        if {$best eq "" || abs($error) < abs($best_error)} {
            set best $net
            set best_error $error
            set best_levels $levels
        }
        if {$error < 0 || $net eq $register_root} break
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        incr levels
    }
    $copy connect $best
    puts [format "clock: %s on a copy of %s %.1f um away, fed from %d levels above it, %.1f ps off its arrival" \
        [$gate getName] [$leaf getName] $nearest $best_levels $best_error]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance, on the placement's estimates of the wires.
lassign [balance_roots [dict create core_clk_registers core_clk_registers core_clk_trunk core_clk_trunk] 0 \
    { estimate_parasitics -placement }] delays heads tile_arrival register_arrival
puts [format "clock: %d delay buffers, tile registers %.1f ps, top registers %.1f ps" \
    $delays $tile_arrival $register_arrival]

# The repairs keep the trunk, the delay buffers and the SRAM gates as they are.
foreach inst [$block getInsts] {
    if {[string match core_clk_trunk* [$inst getName]] || [string match core_clk_tiles* [$inst getName]]
        || [string match core_clk_registers* [$inst getName]] || [string match core_clk_u_sram* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
foreach item $sram_gates {
    set gate [lindex $item 0]
    set_dont_touch [get_cells [$gate getName]]
    set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}
# The placer keeps a cell out of a fence unless it is in the fence's group, and the tree
# builder's buffers join no group, so the trees of fenced registers would stand outside the
# fence, at the mouth of the middle channel for the east strip. A tree buffer whose every
# sink, through the buffers below it, lies in one group joins that group.
proc sink_group {net} {
    set group ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            set sink [sink_group [[$inst findITerm Y] getNet]]
        } else {
            set sink [$inst getGroup]
        }
        if {$sink in {"" NULL} || ($group ne "" && $sink ne $group)} {
            return ""
        }
        set group $sink
    }
    return $group
}
set joined [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set group [sink_group [[$inst findITerm Y] getNet]]
    if {$group eq ""} continue
    $group addInst $inst
    dict incr joined [$group getName]
}
puts "clock: tree buffers joined to fences: [join [lmap {name count} $joined { format "%s %d" $name $count }] {, }]"

global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read
# again once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

check_supply_pins
check_flavour_limit SL 28
estimate_parasitics -placement
report_stage clock
set report [file rootname $::env(FLOW_STAGE_OUT)].rpt
report_worst_slack -min >> $report
report_clock_skew >> $report
report_clock_latency -include_internal_latency >> $report
save_stage
