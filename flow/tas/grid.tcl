source $::env(FLOW_COMMON)/load.tcl
source $::env(TAS_FLOW)/geometry.tcl
source $::env(TAS_FLOW)/bumps.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells take M1 and M2 rails, with M5 and M6 straps up to the block mesh.
# M7 straps reach down to the tiles. M8 and M9 carry no signals, so they are made wide (M8 at
# its 2 um limit), because the kit's M8 and M9 are as thin as M7 and the mesh sets the drop.
define_pdn_grid -name block -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing 1.0 -pitch [expr {$bump_pitch / 4}] -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 4.0 -spacing [expr {2 * $bump_strap_offset - 4.0}] \
    -pitch [expr {$bump_pitch / 2}] -offset [expr {$bump_x0 - $bump_strap_offset - 2.0}]
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# The cuts from M6 to M7 and from M8 to M9 are spread, because the default arrays break the
# kit's V6 and V8 spacing.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps of the block
define_pdn_grid -macro -cells tas_tile -name tiles -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps across the M4 supply pins, joined to the M6 straps of the block
define_pdn_grid -macro -cells fakeram_256x128 -name srams -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# The grid generator also makes pins of the rails and straps that meet the die edge. The
# block's supply pins are its M9 straps alone, where the bumps land, so the others go.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

source $::env(FLOW_COMMON)/checks.tcl
check_supply_pins
check_grid

write_bump_sources [file rootname $::env(FLOW_STAGE_OUT)].bumps
save_stage
