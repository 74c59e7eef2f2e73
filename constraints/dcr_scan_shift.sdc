# CLOCKS
create_clock -name smp_a -period 11.111 [get_ports smp_a]
create_clock -name smp_b -period 13.888 [get_ports smp_b]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.334 [get_clocks smp_a]
set_clock_uncertainty -setup 0.417 [get_clocks smp_b]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_a smp_b scan_clk}]

# CORE CLOCK
create_generated_clock -name core_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
    -combinational [get_pins u_clock_mux/u_test_mux/Y]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# test_mode selects scan_clk at both test multiplexers, so the sample clocks stop there while their
# gates stay timed, and scan_en holds every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] dcr_common.sdc]

# SCAN
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {scan_in[*]}]
set_load 0.050 [get_ports {scan_out[*]}]
# The tester changes scan_in on the falling edge of scan_clk. The first flop of each chain sees the
# core tree, some 7 ns after the pin, and a rising-edge launch needed about 15 delay cells on each
# scan_in net (run x10), which the functional modes then timed as setup misses on SCD.
set_input_delay -clock scan_clk -clock_fall -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {adc_ref[*] adc_meas[*] res_ready ring_din ring_frame}]
set_load 0.050 [get_ports {res_valid res_data[*] ring_dout}]

# While the chains shift, the converter, result and ring inputs still reach running registers, but
# what those registers would capture is never used, and the converter keeps its own sample clock.
# These ports are bounded like asynchronous ones, without a hold requirement.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {adc_ref[*] adc_meas[*] res_ready ring_din ring_frame}]
set_max_delay 16.0 -ignore_clock_latency -to [get_ports {res_valid res_data[*] ring_dout}]
set_false_path -hold -from [get_ports {adc_ref[*] adc_meas[*] res_ready ring_din ring_frame}]
set_false_path -hold -to [get_ports {res_valid res_data[*] ring_dout}]

# CROSSINGS
# Each side of the clock mux reads the other side's synchroniser stages to keep both gates from
# opening together. The two sample clocks are asynchronous, so the paths are bounded to one period of
# smp_a and have no hold requirement.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_a] -to [get_clocks smp_b]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_b] -to [get_clocks smp_a]
set_false_path -hold -from [get_clocks smp_a] -to [get_clocks smp_b]
set_false_path -hold -from [get_clocks smp_b] -to [get_clocks smp_a]

# FUNCTIONAL INPUTS OF SCAN FLOPS
# scan_en at 1 makes every scan flop take SCD, so nothing that reaches its D pin is captured while the
# chains shift. The kit's scan flops have no SCE-conditional checks, so the D pins keep a hold check
# that the mode cannot exercise, and the ring tree reaches its flops about 3 ns before the core tree.
# Their hold checks are removed here and their setup keeps its bound. Every shift path (scan_in to SCD,
# Q to SCD, the last flop to scan_out) keeps its hold check. A netlist before scan insertion has no
# scan flop, and then nothing is removed.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
if {[llength $scan_flops] > 0} {
    set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
