set level $::env(CLOCK_LEVEL)

source [file dirname [info script]]/parasitics.tcl

proc fail {message} {
    puts "clock report $::level: FAIL, $message"
    exit 1
}

foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

set bare [unannotated_loads]
if {[llength $bare]} { fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]" }

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Latency and skew are read without the derates, which would widen the spread by 10% of the
# insertion delay.
unset_timing_derate

set out [open $::env(CLOCK_OUT) w]
foreach clock $::env(CLOCK_NAMES) {
    with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 2 }
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s*(-?[\d.]+)\s+skew} $text -> early late skew]} {
        fail "no latency of $clock in the report"
    }
    puts $out "$level $clock insertion_min_ps $early insertion_max_ps $late skew_ps $skew"
    set pins [lrange [regexp -all -inline {network latency (\S+)} $text] 0 3]
    puts [format "clock %s %s: insertion %.1f ps at %s to %.1f ps at %s, skew %.1f ps" \
        $level $clock $early [lindex $pins 1] $late [lindex $pins 3] $skew]
}
close $out
