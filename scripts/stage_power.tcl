set started [clock milliseconds]

proc fail {message} {
    puts "stage power: FAIL, $message"
    exit 1
}

foreach name {STAGE_DB STAGE_SDC STAGE_SAIF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set level $::env(STAGE_LEVEL)

# typical libraries, the stage database and the mode's clocks
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)

# placement parasitics and the built tree
source $::env(FLOW_COMMON)/rc.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# activity of the whole run
set saif [open $::env(STAGE_SAIF)]
set head [read $saif 4096]
close $saif
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $head -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    fail "no timescale or duration in $::env(STAGE_SAIF)"
}
set run_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
read_saif -scope $::env(STAGE_SAIF_SCOPE) $::env(STAGE_SAIF)

# Pins of the clock network ahead of the clock gates take the activity of their clock, which
# wins over the file's. Both clocks run at their periods through the whole run, so these pins
# count as annotated. Behind a gate the file's activity counts.
set cells [get_cells *]
set pins [get_pins -of_objects $cells]
set origins {saif 0 clock 0}
foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set from_run [dict get $origins saif]
set from_clocks [dict get $origins clock]
set without [expr {[llength $pins] - $from_run - $from_clocks}]
set share [expr {100.0 * ($from_run + $from_clocks) / [llength $pins]}]

# header
set report [open $::env(STAGE_REPORT) w]
puts $report "stage power at the typical corner"
puts $report [format "%-24s %s" level $level]
puts $report [format "%-24s %s" database $::env(STAGE_DB)]
puts $report [format "%-24s %s" activity $::env(STAGE_SAIF)]
puts $report [format "%-24s %s" scope $::env(STAGE_SAIF_SCOPE)]
puts $report [format "%-24s %.3f ns" run $run_ns]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $report [format "%-24s %.3f ps" "clock $clock" [get_property [get_clocks $clock] period]]
}
puts $report [format "%-24s %d" cells [llength $cells]]
puts $report [format "%-24s %d" pins [llength $pins]]
puts $report [format "%-24s %d" "pins from the run" $from_run]
puts $report [format "%-24s %d" "pins from the clocks" $from_clocks]
puts $report [format "%-24s %d" "pins without activity" $without]
puts $report [format "%-24s %.2f %%" "activity share" $share]
puts $report ""
close $report

# groups, and at the top the macros one by one
report_power -digits 6 >> $::env(STAGE_REPORT)
if {$level eq "top"} {
    foreach {title master} {"SRAM macros" fakeram_256x128 "tile instances" tas_tile} {
        set macros [get_cells -filter "ref_name == $master" *]
        if {![llength $macros]} { fail "no instance of $master" }
        set report [open $::env(STAGE_REPORT) a]
        puts $report "\n$title"
        close $report
        report_power -instances $macros -digits 6 >> $::env(STAGE_REPORT)
    }
}

# every cell, the largest first
report_power -instances $cells -digits 6 > $::env(STAGE_INSTANCES)

puts [format "stage power: %s, activity share %.2f %% of %d pins, run %.1f ns" $level $share [llength $pins] $run_ns]
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "stage power: %s analysis %.0f s, peak %.2f GB" $level [expr {([clock milliseconds] - $started) / 1e3}] [expr {$peak / 1048576.0}]]
