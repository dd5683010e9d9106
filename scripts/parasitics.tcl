# Drivers of loaded nets that the extraction left out. A net without a load, like an unread
# carry, and a tie cell, whose constant has no timing, are not counted.
proc unannotated_loads {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        error "no parasitic annotation report"
    }
    set bare {}
    foreach name [split [string trim $text] "\n"] {
        set name [string trim $name]
        if {[string match "Found *" $name] || $name eq ""} continue
        set pins [get_pins -quiet $name]
        set driver [concat $pins [get_ports -quiet $name]]
        if {[llength $pins] && ![llength [get_pins -quiet -of_objects [get_cells -of_objects $pins] -filter "direction == input"]]} continue
        set net [get_nets -quiet -of_objects $driver]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] || ![llength $driver]} { lappend bare $name }
    }
    return $bare
}
