# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {west_* rst_n tile_id* scan_en scan_in*}]
set_load 4.0 [get_ports {east_* scan_out*}]

# Timing views must be written without this line, or every arc of the view counts the driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# Every data port is one register hop from its partner across a channel of at most 12 um.
# Each side gets half of the period, and both charge the channel's 15 ps to the outside.
# A port changes no earlier than 20 ps after the edge, which the sender's clock-to-QN covers.
set channel_delay 15
set hop_max [expr {$core_period / 2 + $channel_delay}]
set hop_min 20

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# systolic chain and best chain
set_input_delay {*}$outside -max $hop_max [get_ports west_*]
set_input_delay {*}$outside -min $hop_min [get_ports west_*]
set_output_delay {*}$outside -max $hop_max [get_ports east_*]
set_output_delay {*}$outside -min [expr {-$hop_min}] [get_ports east_*]

# reset, tile index, scan enable and chains
set_input_delay {*}$outside -max $hop_max [get_ports {rst_n tile_id* scan_en scan_in*}]
set_input_delay {*}$outside -min $hop_min [get_ports {rst_n tile_id* scan_en scan_in*}]
set_output_delay {*}$outside -max $hop_max [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$hop_min}] [get_ports scan_out*]
