kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = "smp_a"
modes = ["FUNC_90", "FUNC_72", "SCAN_SHIFT"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "smp_b"
modes = ["FUNC_90", "FUNC_72", "SCAN_SHIFT"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "core_clk"
modes = ["FUNC_90"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "core_clk"
modes = ["FUNC_72"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "core_clk"
modes = ["SCAN_SHIFT"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ring_clk"
modes = ["FUNC_90", "FUNC_72"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["SCAN_SHIFT"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "adc_*"
modes = ["FUNC_90", "FUNC_72"]
input_ns = [1.5, 4.5]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "res_*"
modes = ["FUNC_90", "FUNC_72"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = ["ring_din", "ring_frame", "ring_dout"]
modes = ["FUNC_90", "FUNC_72"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["SCAN_SHIFT"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = ["smp_a", "smp_b", "ring_clk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# THROUGHPUT
# Cycles from the last windowed sample to res_valid, the largest over the bench's runs.

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 10000

# OUTLINE
# Fixed at RTL freeze: 45% utilization of the scan-inserted cells and the eight SRAMs, 1.5:1 and
# wider than tall, which gives a die of 3,226.4 x 2,159.7 um. The outline may not grow.

[[goal]]
figure = "die_area_um2"
max = 6970000
