source /opt/signoff/sdc.tcl

# CONVERTER
# Both channels are launched by the selected sample clock, timed at our pin.
set_input_delay -clock $sample_clock -max 4.5 [get_ports {adc_ref[*] adc_meas[*]}]
set_input_delay -clock $sample_clock -min 1.5 [get_ports {adc_ref[*] adc_meas[*]}]

# RESULT PORT
set result_clock [at_mean_arrival core_clk]
set_input_delay {*}$result_clock -max 5.5 [get_ports res_ready]
set_input_delay {*}$result_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$result_clock -max 5.5 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$result_clock -min 0.0 [get_ports {res_valid res_data[*]}]

# RING
set_input_delay -clock ring_clk -max 22.5 [get_ports {ring_din ring_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_frame}]
set_output_delay -clock ring_clk -max 22.5 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]
