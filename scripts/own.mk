# OWN CHECKS
# NETLIST selects a netlist for the two simulations, DB the database for the utilization report.
# The switch-over report adds the delays of DB only when DB is given, and SPEF_DIR holds the
# parasitics by corner (dcr_CORNER.spef, as the hand-off writes them).
OWN := $(BUILD)/own
OWN_BAD := $(OWN)/bad
NETLIST ?=
SWITCH_OVER_DB := $(DB)
DB ?= $(PLACED_ODB)
SPEF_DIR ?=
OWN_SUBJECT := $(if $(NETLIST),netlist,rtl)

.PHONY: switch-over reset-x copy-inputs utilization clock-gating result-clock switch-over-bad switch-over-delays-bad \
    reset-x-bad copy-inputs-bad utilization-bad clock-gating-bad result-clock-bad own-checks-bad

SWITCH_OVER_DELAYS = --database $(1) $(foreach library,$(FLOW_SLOW_LIBS),--liberty $(library)) --threads $(THREADS) \
    $(if $(SPEF_DIR),--spef $(SPEF_DIR)/dcr_ss_100C_1v60.spef)

switch-over: $(if $(SWITCH_OVER_DB),$(FLOW_VIEWS))
	$(PYTHON) scripts/switch_over.py --out $(OWN)/switch_over/$(OWN_SUBJECT) $(if $(NETLIST),--netlist $(NETLIST)) \
	    $(if $(SWITCH_OVER_DB),$(call SWITCH_OVER_DELAYS,$(SWITCH_OVER_DB)))

reset-x:
	PYTHON=$(PYTHON) bash scripts/reset_x.sh $(OWN)/reset_x/$(OWN_SUBJECT) $(if $(NETLIST),--netlist $(NETLIST))

copy-inputs:
	$(PYTHON) scripts/copy_inputs.py $(OWN)/copy_inputs

utilization: $(DB)
	mkdir -p $(OWN)/utilization
	UTILIZATION_DB=$(DB) openroad -no_init -threads $(THREADS) -exit scripts/utilization.tcl \
	    > $(OWN)/utilization/report.txt 2>&1; status=$$?; \
	grep -v '^OpenROAD \|^Features \|license\|^\[INFO ORD-' $(OWN)/utilization/report.txt; exit $$status

# CLOCK GATING
# One session per mode and corner on a routed database. Each corner's wires are extracted once, in
# its first session, with the kit's rules for that corner: maximum at ss, nominal at tt, minimum at ff.
GATING := $(OWN)/clock_gating
GATING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GATING_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
GATING_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
GATING_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
GATING_RUN = openroad -no_init -threads $(THREADS) -exit scripts/clock_gating.tcl

clock-gating: $(DB) scripts/clock_gating.tcl
	rm -rf $(GATING)
	mkdir -p $(GATING)
	status=0; for corner in $(GATING_CORNERS); do \
	    case $$corner in ss_*) rules=max ;; ff_*) rules=min ;; *) rules=nom ;; esac; \
	    for mode in FUNC_90 FUNC_72 SCAN_SHIFT; do \
	        sdc=$$(echo $$mode | tr A-Z a-z); log=$(GATING)/$${mode}_$$corner.log; \
	        GATING_DB=$(DB) GATING_SDC=$(abspath constraints)/dcr_$$sdc.sdc GATING_MODE=$$mode GATING_CORNER=$$corner \
	        GATING_LIBS="$(GATING_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(GATING_SRAM_LIB)" \
	        GATING_RC=$(GATING_RULES).$$rules.calibre GATING_SPEF=$(abspath $(GATING))/$$corner.spef \
	        $(GATING_RUN) > $$log 2>&1 || status=1; \
	        grep -q "^PASS \|^FAIL " $$log || echo "FAIL clock_gating: $$mode $$corner printed no result, see $$log"; \
	        grep -h "^GATING\|^CHECK\|^NONE\|^PASS\|^FAIL" $$log; \
	    done; \
	    rm -f $(GATING)/$$corner.spef; \
	done; \
	grep -h "^CHECK" $(GATING)/*.log > $(GATING)/checks.txt; \
	if [ $$status -eq 0 ]; then echo "PASS clock-gating: every mode and corner"; else echo "FAIL clock-gating"; fi; \
	exit $$status

# RESULT CLOCK
# The result port against core_clk_out at its pin, one session per mode and corner, because with
# several corners loaded the forwarded clock's latency mixes them. Wires come from SPEF_DIR when it
# is given and are otherwise estimated from placement.
RESULT := $(OWN)/result_clock
RESULT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RESULT_SRAM_LIB := $(FLOW_WORK)/views/$(FLOW_SRAM).lib
RESULT_RUN = openroad -no_init -threads $(THREADS) -exit scripts/result_clock.tcl

result-clock: $(DB) $(FLOW_VIEWS) scripts/result_clock.tcl
	rm -rf $(RESULT)
	mkdir -p $(RESULT)
	status=0; for corner in $(RESULT_CORNERS); do \
	    for mode in FUNC_90 FUNC_72; do \
	        sdc=$$(echo $$mode | tr A-Z a-z); log=$(RESULT)/$${mode}_$$corner.log; \
	        RESULT_DB=$(DB) RESULT_SDC=$(abspath constraints)/dcr_$$sdc.sdc RESULT_MODE=$$mode RESULT_CORNER=$$corner \
	        RESULT_LIBS="$(FLOW_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(RESULT_SRAM_LIB)" \
	        RESULT_SPEF=$(if $(SPEF_DIR),$(abspath $(SPEF_DIR))/dcr_$$corner.spef) \
	        $(RESULT_RUN) > $$log 2>&1 || status=1; \
	        grep -q "^PASS \|^FAIL " $$log || { echo "FAIL result_clock: $$mode $$corner printed no result, see $$log"; status=1; }; \
	        grep -h "^CLOCKS\|^ARRIVAL\|^OFFSET\|^SLACK\|^PASS\|^FAIL" $$log; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS result-clock: every mode and corner"; else echo "FAIL result-clock"; fi; \
	exit $$status

# OWN CHECKS ON A BAD INPUT
# Each target succeeds only when its check fails on the broken copy for the expected reason.

# A third synchroniser stage on each side of the clock mux must break the switch-over bound, and a
# side qualified by the other side's stage2 alone must let a reversal within a switch cut a pulse.
switch-over-bad:
	mkdir -p $(OWN_BAD)
	sed -e 's/^  logic stage2_\([ab]\);/&\n  logic stage3_\1;/' \
	    -e 's/stage1_\([ab]\) | stage2_\1)/stage1_\1 | stage2_\1 | stage3_\1)/' \
	    -e 's/^\( *\)stage2_\([ab]\) <= \(1.b0\);/&\n\1stage3_\2 <= \3;/' \
	    -e 's/^\( *\)stage2_\([ab]\) <= stage1_\2;/&\n\1stage3_\2 <= stage2_\2;/' \
	    -e 's/\.GATE (stage2_\([ab]\))/.GATE (stage3_\1)/' \
	    rtl/dcr_clock_mux.sv > $(OWN_BAD)/dcr_clock_mux_third_stage.sv
	test $$(grep -c stage3_ $(OWN_BAD)/dcr_clock_mux_third_stage.sv) -eq 10
	if $(PYTHON) scripts/switch_over.py --out $(OWN_BAD)/switch_over \
	    --swap rtl/dcr_clock_mux.sv=$(OWN_BAD)/dcr_clock_mux_third_stage.sv > $(OWN_BAD)/switch_over.log 2>&1; then \
	    cat $(OWN_BAD)/switch_over.log; echo "switch-over check passed a clock mux with three stages"; exit 1; fi
	grep "^FAIL switch_a_to_b" $(OWN_BAD)/switch_over.log
	sed -e 's/~(stage1_b | stage2_b)/~stage2_b/' -e 's/~(stage1_a | stage2_a)/~stage2_a/' \
	    rtl/dcr_clock_mux.sv > $(OWN_BAD)/dcr_clock_mux_stage2_only.sv
	test $$(grep -c '& ~stage2_[ab];$$' $(OWN_BAD)/dcr_clock_mux_stage2_only.sv) -eq 2
	if $(PYTHON) scripts/switch_over.py --out $(OWN_BAD)/switch_over_stage2_only \
	    --swap rtl/dcr_clock_mux.sv=$(OWN_BAD)/dcr_clock_mux_stage2_only.sv > $(OWN_BAD)/switch_over_stage2_only.log 2>&1; then \
	    cat $(OWN_BAD)/switch_over_stage2_only.log; echo "switch-over check passed a clock mux qualified by stage2 alone"; exit 1; fi
	grep "^FAIL pulses_a_to_b_reversed: .* [1-9][0-9]* partial" $(OWN_BAD)/switch_over_stage2_only.log

# rate_sel arriving 20 ns late at its pin must put both sums of the zero-delay switch and the
# database's delays over the bound. Before the tree the mux output drives every register and its
# clock path alone breaks the bound, so DB must be given and hold a clock tree. The target is not
# part of own-checks-bad.
switch-over-delays-bad: $(FLOW_VIEWS)
	test -n "$(SWITCH_OVER_DB)" || { echo "switch-over-delays-bad needs DB, a database with a clock tree"; exit 1; }
	mkdir -p $(OWN_BAD)/select_late
	cp constraints/*.sdc $(OWN_BAD)/select_late
	printf '%s\n' '' 'set_input_delay 20.0 [get_ports rate_sel]' >> $(OWN_BAD)/select_late/dcr_common.sdc
	if $(PYTHON) scripts/switch_over.py --out $(OWN_BAD)/switch_over_select_late --constraints $(OWN_BAD)/select_late \
	    $(call SWITCH_OVER_DELAYS,$(SWITCH_OVER_DB)) > $(OWN_BAD)/switch_over_select_late.log 2>&1; then \
	    cat $(OWN_BAD)/switch_over_select_late.log; echo "switch-over check passed a select 20 ns late"; exit 1; fi
	grep "^FAIL routed_a_to_b: .* + select 20\.[0-9]* ns + " $(OWN_BAD)/switch_over_select_late.log
	grep "^FAIL routed_b_to_a: .* + select 20\.[0-9]* ns + " $(OWN_BAD)/switch_over_select_late.log

# res_valid without its reset must stay X after the reset.
reset-x-bad:
	mkdir -p $(OWN_BAD)
	sed '0,/res_valid <= 1.b0;/{/res_valid <= 1.b0;/d}' rtl/dcr_result_port.sv > $(OWN_BAD)/dcr_result_port_no_reset.sv
	test $$(grep -c 'res_valid <= 1.b0;' $(OWN_BAD)/dcr_result_port_no_reset.sv) -eq 1
	if PYTHON=$(PYTHON) bash scripts/reset_x.sh $(OWN_BAD)/reset_x \
	    --swap rtl/dcr_result_port.sv=$(OWN_BAD)/dcr_result_port_no_reset.sv > $(OWN_BAD)/reset_x.log 2>&1; then \
	    cat $(OWN_BAD)/reset_x.log; echo "reset-x check passed a result port without reset"; exit 1; fi
	grep "^FAIL control_outputs: .*: res_valid$$" $(OWN_BAD)/reset_x.log

# The bank and commit pending on the asynchronous ring reset pin must fail the commit copy's inputs,
# and the frame on it must fail the inputs of the bank and of commit_pending.
COPY_BAD_SYNC := (posedge clk) begin\n    if (!ring_pin_seen_n) begin\n
COPY_BAD_ASYNC := (posedge clk or negedge ring_rst_pin_n) begin\n    if (!ring_rst_pin_n) begin\n

copy-inputs-bad:
	mkdir -p $(OWN_BAD)
	sed '/^  always_ff @(posedge clk) begin$$/{N;N;s/$(COPY_BAD_SYNC)\(      bank_enable \|      commit_pending \)/$(COPY_BAD_ASYNC)\1/}' \
	    rtl/dcr_ring.sv > $(OWN_BAD)/dcr_ring_async_bank.sv
	test $$(grep -c 'negedge ring_rst_pin_n) begin' $(OWN_BAD)/dcr_ring_async_bank.sv) -eq 2
	if $(PYTHON) scripts/copy_inputs.py $(OWN_BAD)/copy_inputs --ring $(OWN_BAD)/dcr_ring_async_bank.sv \
	    > $(OWN_BAD)/copy_inputs.log 2>&1; then \
	    cat $(OWN_BAD)/copy_inputs.log; echo "copy-inputs check passed a bank on the asynchronous reset"; exit 1; fi
	grep "^FAIL copy_inputs: flops with an asynchronous reset feed the commit copy: bank_.*commit_pending" $(OWN_BAD)/copy_inputs.log
	sed '/^  always_ff @(posedge clk) begin$$/{N;N;s/$(COPY_BAD_SYNC)\(      frame <= \)/$(COPY_BAD_ASYNC)\1/}' \
	    rtl/dcr_ring.sv > $(OWN_BAD)/dcr_ring_async_frame.sv
	test $$(grep -c 'negedge ring_rst_pin_n) begin' $(OWN_BAD)/dcr_ring_async_frame.sv) -eq 1
	if $(PYTHON) scripts/copy_inputs.py $(OWN_BAD)/copy_inputs_frame --ring $(OWN_BAD)/dcr_ring_async_frame.sv \
	    > $(OWN_BAD)/copy_inputs_frame.log 2>&1; then \
	    cat $(OWN_BAD)/copy_inputs_frame.log; echo "copy-inputs check passed a frame on the asynchronous reset"; exit 1; fi
	grep "^FAIL copy_inputs: flops with an asynchronous reset feed the bank: frame$$" $(OWN_BAD)/copy_inputs_frame.log
	grep "^FAIL copy_inputs: flops with an asynchronous reset feed commit_pending: frame$$" $(OWN_BAD)/copy_inputs_frame.log

# A copy of the database with the die 1.3 times as wide must break the outline.
utilization-bad: $(DB)
	mkdir -p $(OWN_BAD)
	printf '%s\n' 'read_db $$::env(SOURCE_DB)' 'set block [ord::get_db_block]' 'set die [$$block getDieArea]' \
	    'set wide [odb::Rect wide_die [$$die xMin] [$$die yMin] [expr {[$$die xMin] + [$$die dx] * 13 / 10}] [$$die yMax]]' \
	    '$$block setDieArea $$wide' 'write_db $$::env(TARGET_DB)' > $(OWN_BAD)/wide_die.tcl
	SOURCE_DB=$(DB) TARGET_DB=$(OWN_BAD)/wide_die.odb openroad -no_init -threads $(THREADS) -exit $(OWN_BAD)/wide_die.tcl \
	    > $(OWN_BAD)/wide_die.log 2>&1
	if UTILIZATION_DB=$(OWN_BAD)/wide_die.odb openroad -no_init -threads $(THREADS) -exit scripts/utilization.tcl \
	    > $(OWN_BAD)/utilization.log 2>&1; then \
	    cat $(OWN_BAD)/utilization.log; echo "utilization check passed a die 1.3 times as wide"; exit 1; fi
	grep "^FAIL outline" $(OWN_BAD)/utilization.log

# Side B stopped by case analysis on its gate's enable must lose that gate's checks, and a hold
# uncertainty of 3 ns on smp_b must leave that gate's hold check negative. Wires are estimated from
# placement, so a placed database will do.
GATING_BAD_RUN = GATING_DB=$(DB) GATING_MODE=FUNC_90 GATING_CORNER=ss_100C_1v60 GATING_RC=placement \
    GATING_LIBS="$(GATING_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(GATING_SRAM_LIB)" $(GATING_RUN)

clock-gating-bad: $(DB)
	mkdir -p $(OWN_BAD)/gate_enable_tied $(OWN_BAD)/gate_hold_short
	cp constraints/*.sdc $(OWN_BAD)/gate_enable_tied
	cp constraints/*.sdc $(OWN_BAD)/gate_hold_short
	sed 's|^set_sense -type clock -stop_propagation -clocks \[get_clocks smp_b\] \[get_pins u_clock_mux/u_gate_b/GCLK\]$$|set_case_analysis 0 [get_pins u_clock_mux/u_gate_b/GATE]|' \
	    constraints/dcr_func_90.sdc > $(OWN_BAD)/gate_enable_tied/dcr_func_90.sdc
	test $$(grep -c '^set_case_analysis 0 \[get_pins u_clock_mux/u_gate_b/GATE\]$$' $(OWN_BAD)/gate_enable_tied/dcr_func_90.sdc) -eq 1
	sed 's|^set_clock_uncertainty -hold 0.05 \[get_clocks {smp_a smp_b ring_clk}\]$$|&\nset_clock_uncertainty -hold 3.0 [get_clocks smp_b]|' \
	    constraints/dcr_func_90.sdc > $(OWN_BAD)/gate_hold_short/dcr_func_90.sdc
	test $$(grep -c '^set_clock_uncertainty -hold 3.0 \[get_clocks smp_b\]$$' $(OWN_BAD)/gate_hold_short/dcr_func_90.sdc) -eq 1
	if GATING_SDC=$(abspath $(OWN_BAD))/gate_enable_tied/dcr_func_90.sdc $(GATING_BAD_RUN) \
	    > $(OWN_BAD)/clock_gating_enable_tied.log 2>&1; then \
	    cat $(OWN_BAD)/clock_gating_enable_tied.log; echo "clock gating check passed a gate enable tied by case analysis"; exit 1; fi
	grep "^FAIL missing: FUNC_90 ss_100C_1v60 u_clock_mux/u_gate_b/GATE has no setup check$$" $(OWN_BAD)/clock_gating_enable_tied.log
	if GATING_SDC=$(abspath $(OWN_BAD))/gate_hold_short/dcr_func_90.sdc $(GATING_BAD_RUN) \
	    > $(OWN_BAD)/clock_gating_hold_short.log 2>&1; then \
	    cat $(OWN_BAD)/clock_gating_hold_short.log; echo "clock gating check passed a hold uncertainty of 3 ns"; exit 1; fi
	grep "^FAIL slack: FUNC_90 ss_100C_1v60 u_clock_mux/u_gate_b/GATE hold against smp_b -" $(OWN_BAD)/clock_gating_hold_short.log

# core_clk_out generated 5 ns after core_clk brings the capture edge to 5 ns after the launch, which
# must break the outputs' setup. The wires are estimated from placement, so a placed database will
# do. The check runs at tt, where the placement already meets the outputs' setup.
result-clock-bad: $(DB) $(FLOW_VIEWS) scripts/result_clock.tcl
	mkdir -p $(OWN_BAD)/result_clock_late
	cp constraints/*.sdc $(OWN_BAD)/result_clock_late
	sed 's|^\( *\)-divide_by 1 \(\[get_ports core_clk_out\]\)$$|\1-edges {1 2 3} -edge_shift {5.0 5.0 5.0} \2|' \
	    constraints/dcr_common.sdc > $(OWN_BAD)/result_clock_late/dcr_common.sdc
	test $$(grep -c -- '-edge_shift {5.0 5.0 5.0}' $(OWN_BAD)/result_clock_late/dcr_common.sdc) -eq 1
	if RESULT_DB=$(DB) RESULT_SDC=$(abspath $(OWN_BAD))/result_clock_late/dcr_func_90.sdc RESULT_MODE=FUNC_90 \
	    RESULT_CORNER=tt_025C_1v80 RESULT_LIBS="$(FLOW_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(RESULT_SRAM_LIB)" \
	    $(RESULT_RUN) > $(OWN_BAD)/result_clock_late.log 2>&1; then \
	    cat $(OWN_BAD)/result_clock_late.log; echo "result clock check passed core_clk_out 5 ns late"; exit 1; fi
	grep "^FAIL result_clock: FUNC_90 tt_025C_1v80 outputs setup -" $(OWN_BAD)/result_clock_late.log

own-checks-bad: switch-over-bad reset-x-bad copy-inputs-bad utilization-bad clock-gating-bad result-clock-bad
	@echo "PASS own-checks-bad: each own check failed on its bad input"
