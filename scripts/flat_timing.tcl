set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "flat timing $::mode $::corner: FAIL, $message"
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

# The tile's netlist is read before the top's, so that the top links every u_tile to the
# tile's gates and not to a timing view.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tas

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} { fail "no cells under $tile" }
}

# parasitics, the top's and one set per tile
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# worst slack by level and tile, over every timed endpoint
set regions [concat $tiles top]
foreach region $regions {
    dict set endpoints $region {}
}
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set region [expr {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
    dict lappend endpoints $region $pin
}

file mkdir $out_dir
set report [open $out_dir/${mode}_${corner}.txt w]
set misses {}
puts $report "flat $check_name, mode $mode, corner $corner"
foreach region $regions {
    set paths [find_timing_paths -to [dict get $endpoints $region] -path_delay $check -group_path_count 1]
    if {![llength $paths]} { fail "no timed path ends in $region" }
    set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
    set slack [get_property $path slack]
    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts $report [format "%-8s %9.2f ps  %s" $region $slack $ends]
    puts [format "flat %s %s %s: %-8s %9.2f ps  %s" $check_name $mode $corner $region $slack $ends]
    if {$slack < 0} { lappend misses [format "%.1f ps %s in %s at %s" $slack $check_name $region $corner] }
}

# the ten worst paths that end in the top's own logic, one for each endpoint
set paths [find_timing_paths -to [dict get $endpoints top] -path_delay $check -group_path_count 10 -endpoint_path_count 1]
set paths [lrange [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 9]
if {[llength $paths] < 10} { fail "[llength $paths] timed paths end in the top, not ten" }
set worst [open $out_dir/${mode}_${corner}_top_paths.txt w]
puts $worst "flat $check_name, mode $mode, corner $corner: ten worst paths into the top's own logic"
puts $worst [format "%9s  %-10s %s" "slack ps" clock "startpoint -> endpoint"]
foreach entry $paths {
    set path [lindex $entry 1]
    puts $worst [format "%9.2f  %-10s %s -> %s" [get_property $path slack] [get_full_name [$path target_clk]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
puts $report [format "tns %.2f ps" $tns]
puts [format "flat %s %s %s: tns %.2f ps" $check_name $mode $corner $tns]
close $report

# Accumulator loop of every lane: the table entry and the sum into the sum register. It is
# timed with no exception, so a path that a max_delay or a multicycle reaches is a miss.
if {$mode eq "func" && $check eq "max"} {
    set period [get_property [get_clocks core_clk] period]
    set loop_cells {}
    set loop_ends {}
    foreach cell [all_registers -cells] {
        if {[regexp {^(u_tile\d)/lane\[(\d+)\]\.u_lane\.(sum|entry)\[\d+\]} [get_full_name $cell] -> tile lane kind]} {
            dict lappend loop_cells "$tile $lane" $cell
            if {$kind eq "sum"} {
                dict lappend loop_ends "$tile $lane" [get_pins -of_objects $cell -filter "direction == input && name == D"]
            }
        }
    }
    set lanes [lsort -dictionary [dict keys $loop_ends]]
    if {[llength $lanes] != 32} { fail "found the sum register of [llength $lanes] lanes, not 32" }

    set table [open $::env(FLAT_ACCUMULATOR) w]
    puts $table [format "%-8s %4s %9s  %-20s %-40s %s" tile lane "slack ps" path launch capture]
    set values {}
    foreach key $lanes {
        lassign $key tile lane
        set ends [dict get $loop_ends $key]
        set path [lindex [find_timing_paths -from [dict get $loop_cells $key] -to $ends -path_delay max -group_path_count 1] 0]
        if {[llength $ends] != 28 || $path eq ""} {
            puts $table [format "%-8s %4d %9s  %d sum bits, no timed path" $tile $lane - [llength $ends]]
            lappend misses "accumulator of $tile lane $lane not timed"
            continue
        }
        set slack [get_property $path slack]
        lappend values $slack
        if {[$path is_path_delay] || abs([sta::time_sta_ui [$path target_clk_time]] - $period) > 0.01 || [get_full_name [$path target_clk]] ne "core_clk"} {
            puts $table [format "%-8s %4d %9.2f  under a timing exception" $tile $lane $slack]
            lappend misses "accumulator of $tile lane $lane under a timing exception"
            continue
        }
        set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        puts $table [format "%-8s %4d %9.2f  %-20s %-40s %s" $tile $lane $slack "one cycle of core_clk" $launch $capture]
        if {$slack < 0} { lappend misses [format "accumulator %.1f ps in %s lane %d" $slack $tile $lane] }
    }
    close $table
    if {[llength $values]} {
        puts [format "accumulator loop: %d lanes timed, worst %.2f ps, best %.2f ps" \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# paths into and out of each SRAM, which rest on its typical-only view
if {$mode eq "func"} {
    set sram_report [open $out_dir/${mode}_${corner}_sram_paths.txt w]
    puts $sram_report "flat $check_name, mode $mode, corner $corner: worst path into and out of each SRAM"
    puts $sram_report [format "%-18s %9s  %-44s %9s  %s" SRAM "in ps" "from" "out ps" "to"]
    foreach macro [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] { get_full_name $cell }]] {
        set inputs [get_pins -filter "direction == input && name != clk" $macro/*]
        set outputs [get_pins -filter "direction == output" $macro/*]
        set into [lindex [find_timing_paths -to $inputs -path_delay $check -group_path_count 1] 0]
        set from [lindex [find_timing_paths -through $outputs -path_delay $check -group_path_count 1] 0]
        if {$into eq "" || $from eq ""} { fail "no timed path into or out of $macro" }
        puts $sram_report [format "%-18s %9.2f  %-44s %9.2f  %s" $macro [get_property $into slack] \
            [get_full_name [get_property $into startpoint]] [get_property $from slack] [get_full_name [get_property $from endpoint]]]
    }
    close $sram_report
}

# clock arrival over both levels, without the derates
if {$mode eq "func"} {
    unset_timing_derate
    set clock_report [open $out_dir/clocks_${corner}.txt w]
    foreach clock {core_clk hclk} {
        with_output_to_variable text { report_clock_latency -clock $clock -digits 2 }
        if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s*(-?[\d.]+)\s+skew} $text -> early late skew]} {
            fail "no latency of $clock in the report"
        }
        set pins [lrange [regexp -all -inline {network latency (\S+)} $text] 0 3]
        set line [format "flat clock %s %s: insertion %.1f ps at %s to %.1f ps at %s, skew %.1f ps" \
            $clock $corner $early [lindex $pins 1] $late [lindex $pins 3] $skew]
        puts $line
        puts $clock_report $line
    }
    close $clock_report
}

if {[llength $misses]} {
    foreach miss $misses { puts "miss: $miss" }
    puts "flat timing $mode $corner: FAIL, [llength $misses] misses"
    exit 1
}
puts "flat timing $mode $corner: PASS"
