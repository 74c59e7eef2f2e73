# CLOCKS
create_clock -name smp_a -period 11.111 [get_ports smp_a]
create_clock -name smp_b -period 13.888 [get_ports smp_b]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.334 [get_clocks smp_a]
set_clock_uncertainty -setup 0.417 [get_clocks smp_b]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_a smp_b ring_clk}]

# CORE CLOCK
# smp_a is stopped at its gate output rather than by the gate's enable, so that both gates keep
# their own clock gating checks.
set_sense -type clock -stop_propagation -clocks [get_clocks smp_a] [get_pins u_clock_mux/u_gate_a/GCLK]
create_generated_clock -name core_clk -source [get_ports smp_b] -master_clock smp_b -divide_by 1 \
    -combinational [get_pins u_clock_mux/u_test_mux/Y]
set_clock_uncertainty -setup 0.417 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional operation holds both test straps low, so the test multiplexers pass the sample clocks
# and every flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
set constraints [file dirname [info script]]
source [file join $constraints dcr_common.sdc]
set sample_clock smp_b
source [file join $constraints dcr_functional.sdc]

# CROSSINGS
# The ring hands its configuration to the core by a four-phase handshake through two-stage synchronisers,
# and the status comes back Gray coded. Each crossing is bounded to the shorter core period, so that a
# bus has settled before its synchronised request arrives, and has no hold requirement.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Each side of the clock mux reads the other side's synchroniser stages to keep both gates from
# opening together. The two sample clocks are asynchronous, so the paths are bounded the same way.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_a] -to [get_clocks smp_b]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks smp_b] -to [get_clocks smp_a]
set_false_path -hold -from [get_clocks smp_a] -to [get_clocks smp_b]
set_false_path -hold -from [get_clocks smp_b] -to [get_clocks smp_a]
