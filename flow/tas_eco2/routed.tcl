source [file dirname [info script]]/load.tcl

# opens, dead ends and rings by metal alone
set faults [check_wiring -verbose]
if {$faults} {
    error "ECO 2: $faults wiring faults in the spliced DEF"
}
check_supply_pins
save_stage
