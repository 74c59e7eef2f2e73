include = "signoff/dcr.limits.toml"
design = "design.json"
patience = 4

# A stage other than the final one serves the logic checks while the layout is not routed yet
# (-D stage=3_3_place_gp).
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/sky130hd/dcr/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/dcr/base/$stage.odb"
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

# The SRAM view limits the slew at its address and mask pins to 0.04 ns, which no cell of the kit
# can drive. The flow holds them to 0.15 ns through its copy of the view, and sign-off to the SDC's 1.0 ns.
[[timing.macro_pin]]
name = ["u_avg_*/u_sram/u_macro/addr0*", "u_avg_*/u_sram/u_macro/wmask0*", "u_avg_*/u_sram/u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns slew limit is met by no kit cell; the flow drives these pins to 0.15 ns and the SDC holds them to 1.0 ns"

# SCAN
# Chains are stitched after placement. In functional operation both test straps are low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, so the synthesized netlist has the scan ports unconnected and scan_out tied low"

# PORTS BEYOND THE SPECIFICATION'S TABLE
# The asynchronous inputs have no delay budget, only a driver, and the forwarded clock the
# receiver's load.

[[timing.port]]
name = ["rate_sel", "rst_n", "ring_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "core_clk_out"
load_ff = 50

# In functional operation scan_en holds every flop on its functional input, and the scan ports keep
# 10% of the core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["FUNC_90", "FUNC_72"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack", "u_config.configured", "u_config.need", "u_framer.locked", "u_result.dropped_gray", "u_ring.offer", "u_sync_rate_sel.q"]
reason = "handshake toggles, status bits and the Gray count of dropped results, each into a two-flop dcr_sync of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_sync_rate_sel.stage1"]
reason = "the head select is an outside pin, brought into core_clk by a dcr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_avg_log2", "u_ring.commit_coef", "u_ring.commit_disp_coef", "u_ring.commit_dist_scale", "u_ring.commit_enable", "u_ring.commit_nco_freq0", "u_ring.commit_nco_freq1", "u_ring.commit_phase_period0", "u_ring.commit_phase_period1", "u_ring.commit_refract_init", "u_ring.commit_thresh_meas", "u_ring.commit_thresh_ref", "u_ring.commit_window_offset"]
to = ["u_config.shadow"]
reason = "the commit copy holds still while its request toggle is outstanding, and the shadow set loads only on the synchronised request"

[[crossing]]
scheme = "other"
from = ["rate_sel", "u_clock_mux.stage1_a", "u_clock_mux.stage2_a", "u_clock_mux.stage1_b", "u_clock_mux.stage2_b"]
to = ["u_clock_mux.stage1_a", "u_clock_mux.stage1_b"]
reason = "glitch-free clock switch under the select rule (rate_sel held for 6 T_B after each change). Each side's first stage takes the select qualified by both stages of the other side, so a reversal after the new side's first stage has taken 1 keeps both gates closed. Two first stages that sample within a few hundred picoseconds of each other can both take 1, which the select rule excludes. Evidence: the switch-over report (zero-delay RTL and netlist, 12 reversals each way, 1 to 56 ns after the change) and the bench run switch"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.u_reset_a.rst_sync_n", "u_clock_mux.u_reset_a.stage1", "u_clock_mux.u_reset_b.rst_sync_n", "u_clock_mux.u_reset_b.stage1", "u_reset_core.rst_sync_n", "u_reset_core.stage1"]
reason = "asynchronous assertion, release synchronised in smp_a, smp_b and core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "rst_n"]
to = ["u_ring.u_sync_resets.stage1"]
reason = "both resets are seen in ring_clk through one synchroniser, the ring's only view of either pin: the frame, bank and commit pending clear on ring_rst_n seen low, the commit copy and its handshake on both seen low"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.rst_sync_n"]
reason = "the core's synchronised reset clears the core side of the configuration handshake"

# Chains put their core flops first and their ring flops last, so in functional operation a chain's
# scan_out shows a ring register. The tester reads scan_out only while the chains shift.
[[crossing]]
scheme = "other"
modes = ["FUNC_90", "FUNC_72"]
from = ["u_ring.*"]
to = ["scan_out"]
reason = "scan_out is read only in SCAN_SHIFT; in functional operation it carries the last ring flop of its chain"
