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
