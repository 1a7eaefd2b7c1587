# Functional mode of disparity_estimator

# Clocks
create_clock -name pix_clk -period 6.734 [get_ports pix_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {![info exists ::flow_test_controls_free]} {
  # Functional operation keeps test_mode low and the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation keeps scan_en low: every flop takes its functional data.
  set_case_analysis 0 [get_ports scan_en]
}

source flow/disparity_estimator_boundary.sdc

# Design rules
# Data and clock transitions are held to 0.64 ns, the last point of the library's delay tables below
# 1.26 ns and under a tenth of the pixel period. There is no crosstalk analysis, so edges stay short.
set_max_transition 0.64 [current_design]

source /opt/signoff/sdc.tcl
set pixel_timing [at_mean_arrival pix_clk]
set apb_timing [at_mean_arrival apb_pclk]

# Frame-memory reader
set reader_inputs [get_ports {ref_data[*] ref_valid cur_data[*] cur_valid temporal_data[*] temporal_valid}]
set reader_outputs [get_ports {ref_ready cur_ready temporal_ready}]
set_input_delay {*}$pixel_timing -max 3.7 $reader_inputs
set_input_delay {*}$pixel_timing -min 0.0 $reader_inputs
set_output_delay {*}$pixel_timing -max 3.7 $reader_outputs
set_output_delay {*}$pixel_timing -min 0.0 $reader_outputs

# View renderer
set renderer_outputs [get_ports {record_data[*] record_valid}]
set_input_delay {*}$pixel_timing -max 3.7 [get_ports record_ready]
set_input_delay {*}$pixel_timing -min 0.0 [get_ports record_ready]
set_output_delay {*}$pixel_timing -max 2.7 $renderer_outputs
set_output_delay {*}$pixel_timing -min 0.0 $renderer_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_timing -max 10.0 $apb_inputs
set_input_delay {*}$apb_timing -min 0.0 $apb_inputs
set_output_delay {*}$apb_timing -max 10.0 $apb_outputs
set_output_delay {*}$apb_timing -min 0.0 $apb_outputs

# Scan chains
# The scan ports carry no data outside shift and have no budget here. Their paths keep the shift
# mode's port budget as a bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan outputs outside shift: bounded like the inputs.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
if {[info exists ::flow_test_controls_free]} {
  # The flow gives the chain ends shift's minimum port delays, so that hold repair pads them.
  set_input_delay {*}$apb_timing 0.0 [get_ports {scan_in[0]}]
  set_output_delay {*}$apb_timing 0.0 [get_ports {scan_out[0]}]
  set_input_delay {*}$pixel_timing 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_output_delay {*}$pixel_timing 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
} else {
  # Scan inputs outside shift: no hold check, since no data moves.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Scan outputs outside shift: no hold check, since no data moves.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Resets
# pix_rst_n asserts asynchronously and is released through its synchronizer. Its paths get a bound
# of one pixel period.
set_max_delay 6.734 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n has no clock relation and gets no hold check.
set_false_path -hold -from [get_ports pix_rst_n]
# apb_presetn likewise, with a bound of one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no clock relation and gets no hold check.
set_false_path -hold -from [get_ports apb_presetn]

source flow/disparity_estimator_crossings.sdc
