# placement grid
set site_width 0.054
set row_height 0.27

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size tas_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height

# west region
# Each SRAM channel takes the pins of four macros, the first read mux stage and the hold
# buffers on the macro inputs. Inside the halos its rows must stay over 14 um long, or
# they get no taps.
set input_width 15.12
set sram_channel 16.2
set sram_back_gap 1.08
set macro_halo 1.08
set sram_row_gap 16.2
set sequencer_width 20.52

# tile array
set tile_channel 10.8
set middle_channel 10.8
set east_width 19.98

# SRAM columns, west to east: MY, R0, MY, R0, so that each pair faces its channel
set sram_columns {}
set x $input_width
foreach orient {MY R0 MY R0} gap [list $sram_channel $sram_back_gap $sram_channel 0] {
    lappend sram_columns [list [snap $x $site_width] $orient]
    set x [expr {$x + $sram_width + $gap}]
}
set sram_east $x

# tile columns
set tile_west [snap [expr {$sram_east + $sequencer_width}] $site_width]
set tile_columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend tile_columns [expr {$tile_west + $column * ($tile_width + $tile_channel)}]
}
set tile_east [expr {[lindex $tile_columns end] + $tile_width}]

# The height is set by the taller of the two SRAM rows and the two tile rows. Spare height
# widens the middle channel up to 12 um and otherwise goes to the north and south edges.
set sram_stack [expr {2 * $sram_height + $sram_row_gap}]
set tile_stack [expr {2 * $tile_height + $middle_channel}]
set die_width [snap [expr {$tile_east + $east_width}] $site_width]
set die_height [snap [expr {max($sram_stack, $tile_stack)}] $row_height]
set spare [expr {$die_height - $tile_stack}]
set widening [expr {floor(min($spare, 12.0 - $middle_channel) / (2 * $row_height)) * 2 * $row_height}]
set middle_channel [expr {$middle_channel + $widening}]
set tile_margin [snap [expr {($spare - $widening) / 2}] $row_height]
set south_tile_y $tile_margin
set north_tile_y [expr {$tile_margin + $tile_height + $middle_channel}]
set middle_y [expr {$tile_margin + $tile_height + $middle_channel / 2}]

# SRAM rows flush with the north and south edges
set south_sram_y 0
set north_sram_y [expr {$die_height - $sram_height}]

# Vertical supply straps, a VDD and a VSS strap side by side each pitch. They run to the
# north and south edges, so the pins there keep clear of them. The M5 straps are the only
# feed of the cell rails in the SRAM channels, where the register tree's buffers sit; at a
# pitch of 10.8 um the rails there reached up to 9 um from a strap and dropped 1.7 to 2.0%
# in the first sign-off run of the top, so M5 takes half the pitch of M7.
set strap_pitch 10.8
set m5_strap [dict create offset 2.0 width 0.12 spacing 0.072 pitch [expr {$strap_pitch / 2}]]
set m7_strap [dict create offset 4.0 width 0.544 spacing 0.48 pitch $strap_pitch]
