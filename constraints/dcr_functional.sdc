source /opt/signoff/sdc.tcl

# CONVERTER
# Both channels are launched by the selected sample clock, timed at our pin.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {adc_ref[*] adc_meas[*]}]
set_input_delay -clock $sample_clock -max 4.5 [get_ports {adc_ref[*] adc_meas[*]}]
set_input_delay -clock $sample_clock -min 1.5 [get_ports {adc_ref[*] adc_meas[*]}]

# RING
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {ring_din ring_frame}]
set_load 0.050 [get_ports ring_dout]
set_input_delay -clock ring_clk -max 22.5 [get_ports {ring_din ring_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_frame}]
set_output_delay -clock ring_clk -max 22.5 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# RESULT PORT
# The result port counts from the mean clock arrival at its registers, so it comes after every load.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports res_ready]
set_load 0.050 [get_ports {res_valid res_data[*]}]
set result_clock [at_mean_arrival core_clk]
set_input_delay {*}$result_clock -max 5.5 [get_ports res_ready]
set_input_delay {*}$result_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$result_clock -max 5.5 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$result_clock -min 0.0 [get_ports {res_valid res_data[*]}]

# SCAN PORTS
# scan_en holds every flop on its functional input, so scan_in is not read and scan_out shows the last
# ring flop of its chain. The ports keep 10% of a core period from the mean clock arrival at the
# registers, like the result port, because a chain may start or end on a flop far from the north pins.
set scan_budget [expr {0.1 * [get_property [get_clocks $sample_clock] period]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {scan_in[*]}]
set_load 0.050 [get_ports {scan_out[*]}]
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
