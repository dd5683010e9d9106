source [file dirname [info script]]/load.tcl
source $::env(ECO_HOOKS)

# opens, dead ends and rings by metal alone
set faults [wiring_faults]
if {$faults} {
    error "ECO 2: $faults wiring faults in the spliced DEF"
}
check_supply_pins
save_stage
