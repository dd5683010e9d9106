# core clock
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# board driver and load
# The timing views of the top are written without the driver, or every arc of a view counts it.
if {![info exists ::env(TAS_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM has a typical view only, so it gets a wider derate than the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# estimate and request ports
set stream_inputs [get_ports {est_valid est_slot[*] est_tone[*] est_data[*] req_valid req_slot[*] req_tag[*]}]
set_input_delay {*}$core_outside -max 360 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {est_ready req_ready}]
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# decision port
set decision_outputs [get_ports {dec_valid dec_hyp[*] dec_snr[*] dec_tag[*]}]
set_output_delay {*}$core_outside -max 400 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# AHB-Lite slave
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1250 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1250 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# resets and test ports of the core domain
set core_controls [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 360 $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# reset and test ports of the fabric domain
set fabric_controls [get_ports {hresetn scan_in[8]}]
set_input_delay {*}$fabric_outside -max 360 $fabric_controls
set_input_delay {*}$fabric_outside -min 0 $fabric_controls
set_output_delay {*}$fabric_outside -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# crossings between core_clk and hclk
# The request and the fabric reset enter the core through two-flop synchronizers. The holding
# register is loaded only while request and acknowledge are low, so it is stable for the two
# synchronizer cycles before the core reads it. One core period bounds the skew between them.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The acknowledge and the core reset enter the fabric side through two-flop synchronizers, and
# the read data is held while acknowledge is high. The same bound applies.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
