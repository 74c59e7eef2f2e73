# OWN CHECKS
# NETLIST selects a netlist for the two simulations, DB the database for the utilization report.
OWN := $(BUILD)/own
OWN_BAD := $(OWN)/bad
NETLIST ?=
DB ?= $(PLACED_ODB)
OWN_SUBJECT := $(if $(NETLIST),netlist,rtl)

.PHONY: switch-over reset-x copy-inputs utilization switch-over-bad reset-x-bad copy-inputs-bad utilization-bad \
	own-checks-bad

switch-over:
	$(PYTHON) scripts/switch_over.py --out $(OWN)/switch_over/$(OWN_SUBJECT) $(if $(NETLIST),--netlist $(NETLIST))

reset-x:
	PYTHON=$(PYTHON) bash scripts/reset_x.sh $(OWN)/reset_x/$(OWN_SUBJECT) $(if $(NETLIST),--netlist $(NETLIST))

copy-inputs:
	$(PYTHON) scripts/copy_inputs.py $(OWN)/copy_inputs

utilization: $(DB)
	mkdir -p $(OWN)/utilization
	UTILIZATION_DB=$(DB) openroad -no_init -threads $(THREADS) -exit scripts/utilization.tcl \
	    > $(OWN)/utilization/report.txt 2>&1; status=$$?; \
	grep -v '^OpenROAD \|^Features \|license\|^\[INFO ORD-' $(OWN)/utilization/report.txt; exit $$status

# OWN CHECKS ON A BAD INPUT
# Each target succeeds only when its check fails on the broken copy for the expected reason.

# A third synchroniser stage on each side of the clock mux must break the switch-over bound.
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

# res_valid without its reset must stay X after the reset.
reset-x-bad:
	mkdir -p $(OWN_BAD)
	sed '0,/res_valid <= 1.b0;/{/res_valid <= 1.b0;/d}' rtl/dcr_result_port.sv > $(OWN_BAD)/dcr_result_port_no_reset.sv
	test $$(grep -c 'res_valid <= 1.b0;' $(OWN_BAD)/dcr_result_port_no_reset.sv) -eq 1
	if PYTHON=$(PYTHON) bash scripts/reset_x.sh $(OWN_BAD)/reset_x \
	    --swap rtl/dcr_result_port.sv=$(OWN_BAD)/dcr_result_port_no_reset.sv > $(OWN_BAD)/reset_x.log 2>&1; then \
	    cat $(OWN_BAD)/reset_x.log; echo "reset-x check passed a result port without reset"; exit 1; fi
	grep "^FAIL control_outputs: .*: res_valid$$" $(OWN_BAD)/reset_x.log

# The bank and commit pending on the asynchronous ring reset again must fail the copy's inputs.
copy-inputs-bad:
	mkdir -p $(OWN_BAD)
	sed '/^  always_ff @(posedge clk) begin$$/{N;s/(posedge clk) begin\n    if (!ring_pin_seen_n)/(posedge clk or negedge rst_n) begin\n    if (!rst_n)/}' \
	    rtl/dcr_ring.sv > $(OWN_BAD)/dcr_ring_async_bank.sv
	test $$(grep -c 'negedge rst_n) begin' $(OWN_BAD)/dcr_ring_async_bank.sv) -eq 3
	if $(PYTHON) scripts/copy_inputs.py $(OWN_BAD)/copy_inputs --ring $(OWN_BAD)/dcr_ring_async_bank.sv \
	    > $(OWN_BAD)/copy_inputs.log 2>&1; then \
	    cat $(OWN_BAD)/copy_inputs.log; echo "copy-inputs check passed a bank on the asynchronous reset"; exit 1; fi
	grep "^FAIL copy_inputs: flops with an asynchronous reset feed the commit copy: bank_.*commit_pending" $(OWN_BAD)/copy_inputs.log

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

own-checks-bad: switch-over-bad reset-x-bad copy-inputs-bad utilization-bad
	@echo "PASS own-checks-bad: each own check failed on its bad input"
