source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

# Fillers of every flavour, because a gap takes the implant of its neighbours. No decap
# cells: placed after routing, they can break the spacing to its wires.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

save_stage
