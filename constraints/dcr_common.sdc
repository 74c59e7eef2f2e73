# FORWARDED CLOCK
create_generated_clock -name core_clk_out -source [get_pins u_clock_mux/u_test_mux/Y] -master_clock core_clk \
    -divide_by 1 [get_ports core_clk_out]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {smp_a smp_b ring_clk scan_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rate_sel rst_n ring_rst_n}]
set_load 0.050 [get_ports core_clk_out]

# The SRAM pins are characterised up to 0.04 ns only, and no cell of the kit meets that. The flow's
# copy of their view holds them to 0.15 ns, and sign-off holds them to the design's limit.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ASYNCHRONOUS INPUTS
# rate_sel, rst_n and ring_rst_n change at any time and meet only synchronisers and asynchronous
# clears. Their delay is bounded to 5 ns, under half the shortest period, and they carry no hold
# requirement.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rate_sel rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rate_sel rst_n ring_rst_n}]

# CLOCK MUX SELECT
# Both delays below add one for one to the switch-over time, whose zero-delay worst case leaves
# 12.5 ns (A to B) and 16.7 ns (B to A) below 6 T_B. With 2 ns from rate_sel to each first stage,
# 3 ns from one side's stages to the other side's first stage and 0.7 ns from a clock pin to the
# mux output, a switch takes at most 76.5 ns.
set mux_first_stages [get_cells {u_clock_mux/stage1_a* u_clock_mux/stage1_b*}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rate_sel] -to $mux_first_stages
set_max_delay 3.0 -ignore_clock_latency -from [get_cells {u_clock_mux/stage1_* u_clock_mux/stage2_*}] \
    -to $mux_first_stages
