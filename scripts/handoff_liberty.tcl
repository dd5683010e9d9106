set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIBERTY)

proc fail {message} {
    puts "handoff liberty $::corner: FAIL, $message"
    exit 1
}

if {![file readable $library]} { fail "cannot read $library" }
read_liberty $library

set cells [get_lib_cells -quiet tas_$corner/*]
if {[llength $cells] != 1 || [get_name $cells] ne "tas"} {
    fail "library tas_$corner holds {[lmap cell $cells { get_name $cell }]}, not the one cell tas"
}

set pins [open $::env(HANDOFF_PINS) w]
foreach pin [get_lib_pins tas_$corner/tas/*] {
    puts $pins "[get_name $pin] [get_property $pin direction]"
}
close $pins
puts "handoff liberty $corner: [llength [get_lib_pins tas_$corner/tas/*]] pins of tas read"
