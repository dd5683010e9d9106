# Extracted wires are written out and read back for each corner, because timing keeps its
# estimates until it reads a SPEF. The kit has one set of rules for every corner.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    if {[llength $::flow_corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $::flow_corners {
        read_spef -corner $corner $spef
    }
}
