# Scan shift mode of disparity_estimator

# Clocks
# The tester drives both clocks at 40 ns.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source flow/disparity_estimator_boundary.sdc

# Design rules
# Data and clock transitions are held to 0.64 ns, the last point of the library's delay tables below
# 1.26 ns and under a tenth of the pixel period. There is no crosstalk analysis, so edges stay short.
set_max_transition 0.64 [current_design]

source /opt/signoff/sdc.tcl
set pixel_timing [at_mean_arrival pix_clk]
set apb_timing [at_mean_arrival apb_pclk]

# Ports of the pixel clock, scan chains 1 to 7 included
set pixel_inputs [get_ports {ref_data[*] ref_valid cur_data[*] cur_valid temporal_data[*] temporal_valid record_ready
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_outputs [get_ports {ref_ready cur_ready temporal_ready record_data[*] record_valid
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_timing -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_timing -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_timing -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_timing -min 0.0 $pixel_outputs

# Ports of the APB clock, scan chain 0 included
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[0]}]
set_input_delay {*}$apb_timing -max 10.0 $apb_inputs
set_input_delay {*}$apb_timing -min 0.0 $apb_inputs
set_output_delay {*}$apb_timing -max 10.0 $apb_outputs
set_output_delay {*}$apb_timing -min 0.0 $apb_outputs

# Resets
# With the synchronizers bypassed, pix_rst_n reaches every pixel register's reset directly, and the
# tester holds it inactive while it shifts. Its paths get the shift port budget as a bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n stays asynchronous to the shift clocks and gets no hold check.
set_false_path -hold -from [get_ports pix_rst_n]
# apb_presetn likewise for the APB registers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn stays asynchronous to the shift clocks and gets no hold check.
set_false_path -hold -from [get_ports apb_presetn]

source flow/disparity_estimator_crossings.sdc
