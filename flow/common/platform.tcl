# timing libraries
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib $::env(FLOW_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env(FLOW_LIBS_[string toupper $flow_corners]) { read_liberty $lib }
}

set_dont_use $::env(FLOW_DONT_USE)
