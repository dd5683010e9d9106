read_db $::env(STAGE_DB)

# netlist without taps and fillers, which have no function
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
