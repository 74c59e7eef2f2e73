include = "signoff/dcr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/dcr/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/dcr/base/6_final.odb"
gds = "build/flow/results/sky130hd/dcr/base/6_final.gds"

# MODES

[[mode]]
name = "FUNC_90"
sdc = ["constraints/dcr_func_90.sdc"]

[[mode]]
name = "FUNC_72"
sdc = ["constraints/dcr_func_72.sdc"]

[[mode]]
name = "SCAN_SHIFT"
sdc = ["constraints/dcr_scan_shift.sdc"]

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# PORTS BEYOND THE SPECIFICATION'S TABLE
# The asynchronous inputs have no delay budget, only a driver, and the forwarded clock the
# receiver's load.

[[timing.port]]
name = ["rate_sel", "rst_n", "ring_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "core_clk_out"
load_ff = 50

# The converter, result and ring ports are idle in shift, so they carry only their electrical budget.

[[timing.port]]
name = ["adc_*", "res_ready", "ring_din", "ring_frame"]
modes = ["SCAN_SHIFT"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["res_valid", "res_data*", "core_clk_out", "ring_dout"]
modes = ["SCAN_SHIFT"]
load_ff = 50
