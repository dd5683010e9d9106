# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours
set_load 4.0 [get_ports {east_* scan_out*}]

# The timing views are written without drivers, or every arc of a view counts them.
if {![info exists ::env(TILE_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {west_* rst_n tile_id* scan_en scan_in*}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# Every data port is one register hop from its partner across a channel of at most 12 um.
# Each side gets half of the period, and both charge the channel's 15 ps to the outside.
set channel_delay 15
set hop_max [expr {$core_period / 2 + $channel_delay}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Synthesis reads the budgets on a virtual clock of the same period, when its constraints name
# one, because it counts a delay on core_clk from the clock pin.
if {[info exists budget_clock]} {
    create_clock -name $budget_clock -period $core_period
    set outside [list -clock $budget_clock]
}

# systolic chain
set chain_inputs [get_ports {west_tone_* west_upd_*}]
set chain_outputs [get_ports {east_tone_* east_upd_*}]
set_input_delay {*}$outside -max $hop_max $chain_inputs
set_input_delay {*}$outside -min $hop_min $chain_inputs
set_output_delay {*}$outside -max $hop_max $chain_outputs
set_output_delay {*}$outside -min [expr {-$hop_min}] $chain_outputs

# best key, split by the mode file
set_input_delay {*}$outside -max $best_max [get_ports west_best_*]
set_input_delay {*}$outside -min $hop_min [get_ports west_best_*]
set_output_delay {*}$outside -max [expr {$core_period - $best_max}] [get_ports east_best_*]
set_output_delay {*}$outside -min [expr {-$hop_min}] [get_ports east_best_*]

# reset, tile index, scan enable and chains
set_input_delay {*}$outside -max $hop_max [get_ports {rst_n tile_id* scan_en scan_in*}]
set_input_delay {*}$outside -min $hop_min [get_ports {rst_n tile_id* scan_en scan_in*}]
set_output_delay {*}$outside -max $hop_max [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$hop_min}] [get_ports scan_out*]
