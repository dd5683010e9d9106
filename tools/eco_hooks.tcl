# The router's own check of opens, dead ends and rings by metal alone, for the ECO's routed
# database; returns the fault count.
proc wiring_faults {} {
    return [check_wiring -verbose]
}
