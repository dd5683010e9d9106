# A scratch session from the edited DEF. The router moves neighbouring wires and clock trunks
# whatever their wire type, so every net outside the plan is held as special wiring here, and
# only the plan's nets are routed. Their wiring is then spliced into the edited DEF.
source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/stage.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(TAS_MACRO_LEFS)] {
    read_lef $lef
}
set edited [file rootname $::env(FLOW_STAGE_IN)]
read_def $edited.def
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/rc.tcl

set block [ord::get_db_block]
set routed {}
set list [open ${edited}_nets.txt]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} { lappend routed [string trim $line] }
}
close $list

# held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO 2 route: $held nets held as special wiring, [llength $routed] to route"

# the plan's nets, on the layers that the plan may change
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file rootname $::env(FLOW_STAGE_OUT)].drc.rpt -verbose 1

# the run's own end check times the scratch design
estimate_parasitics -placement
save_stage
