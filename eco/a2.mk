# Respin A2: metal-only ECO on A1's routed database, included by the Makefile

A2_ECO_DIR := $(BUILD)/a2_eco
A2_LAYOUT_DIR := $(BUILD)/a2
A2_THREADS := 4
A2_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(A2_THREADS)
A2_ENV = A1_ODB=$(A2_ECO_DIR)/a1_final.odb A2_ECO_DIR=$(A2_ECO_DIR) ECO_DIR=$(A2_ECO_DIR) ECO_NAME=a2 LAYOUT_DIR=$(A2_LAYOUT_DIR)

.PHONY: a2 a2_gds a2_signoff_layout
a2: $(A2_LAYOUT_DIR)/final.def
a2_gds: $(A2_LAYOUT_DIR)/final.gds

# A1's final database and A0's final DEF, copied once they change
# A2 starts from the database that A1 signed off, and its frozen check compares with A0's layout.
$(A2_ECO_DIR)/a1_final.odb: $(A1_LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	@test -f $(FLOW_DIR)/final.def || { echo "a2: A0 has no final DEF in $(FLOW_DIR)"; exit 1; }
	@cmp -s $(A1_LAYOUT_DIR)/final.odb $@ || { cp $(A1_LAYOUT_DIR)/final.odb $@ && echo "a2: A1 database copied from $(A1_LAYOUT_DIR)"; }
	@cmp -s $(FLOW_DIR)/final.def $(A2_ECO_DIR)/a0_final.def || cp $(FLOW_DIR)/final.def $(A2_ECO_DIR)/a0_final.def

$(A2_ECO_DIR)/setting.sha256: eco/a2_eco.tcl eco/spare_cells.tcl FORCE
	$(call input_hash,$(PNR_VERSION))

# Pin changes, then the route of the changed nets with every other wire held, then the splice into A1's DEF
$(A2_ECO_DIR)/a2_patched.def: $(A2_ECO_DIR)/a1_final.odb $(A2_ECO_DIR)/setting.sha256 eco/a2_eco.tcl eco/spare_cells.tcl \
                              flow/settings/cts.tcl
	$(A2_ENV) $(A2_RUN) -log $(A2_ECO_DIR)/eco.log eco/a2_eco.tcl > /dev/null 2>&1 || { tail -20 $(A2_ECO_DIR)/eco.log; exit 1; }
	@grep "^a2:" $(A2_ECO_DIR)/eco.log

$(A2_ECO_DIR)/a2_route.def: $(A2_ECO_DIR)/a2_patched.def eco/route_changed.tcl flow/settings/route.tcl
	$(A2_ENV) $(A2_RUN) -log $(A2_ECO_DIR)/route.log eco/route_changed.tcl > /dev/null 2>&1 || { tail -20 $(A2_ECO_DIR)/route.log; exit 1; }
	@grep -E "^a2 route:|Completing 100%|ANT-000[12]" $(A2_ECO_DIR)/route.log
	@test ! -s $(A2_ECO_DIR)/route_drc.rpt || { echo "a2: the router left violations, see $(A2_ECO_DIR)/route_drc.rpt"; exit 1; }

$(A2_ECO_DIR)/a2_spliced.def: $(A2_ECO_DIR)/a2_route.def eco/splice_nets.py
	python3 eco/splice_nets.py --base $(A2_ECO_DIR)/a2_patched.def --routed $(A2_ECO_DIR)/a2_route.def \
	  --nets $(A2_ECO_DIR)/changed_nets.txt --out $@

# Database, DEF, netlists and parasitics, as the flow's final stage writes them
$(A2_LAYOUT_DIR)/final.def: $(A2_ECO_DIR)/a2_spliced.def eco/finish_changed.tcl flow/extract.tcl flow/rcx.tcl $(LAYOUT_CONSTRAINTS)
	$(A2_ENV) $(A2_RUN) -log $(A2_ECO_DIR)/finish.log eco/finish_changed.tcl > /dev/null 2>&1 || { tail -20 $(A2_ECO_DIR)/finish.log; exit 1; }
	@test ! -s $(A2_ECO_DIR)/check_drc.rpt || { echo "a2: the router's check found violations, see $(A2_ECO_DIR)/check_drc.rpt"; exit 1; }
	@grep "^worst slack" $(A2_ECO_DIR)/finish.log

$(A2_LAYOUT_DIR)/final.gds: $(A2_LAYOUT_DIR)/final.def flow/gds.py $(CELL_GDS)
	klayout -zz -r flow/gds.py -rd def_file=$(A2_LAYOUT_DIR)/final.def -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@ > $(A2_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(A2_LAYOUT_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(A2_LAYOUT_DIR)/gds.log

# Sign-off checks of the frozen layout that run in minutes
A2_SIGNOFF_CHECKS ?= frozen,placement,macros,grid,antenna
a2_signoff_layout: $(A2_LAYOUT_DIR)/final.gds
	signoff run signoff/cpm_rx_a2.toml --only $(A2_SIGNOFF_CHECKS) --out $(A2_ECO_DIR)/so

# A2's RTL synthesized as A0's was, which sign-off's equivalence check compares with the ECO's netlist
A2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/a2/design.json"))["files"]))')
.PHONY: a2_synth
a2_synth: a2_rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(A2_LAYOUT_DIR)/synth RTL_FILES="$(A2_RTL_FILES)" SYNTH_FILES="$(A2_RTL_FILES)"

# Front end of the respin: every layer below Metal1 must match A0's, read as it stands
.PHONY: xor_front_end_a2 test_xor_front_end_a2
xor_front_end_a2: $(A2_LAYOUT_DIR)/final.gds
	$(XOR_FRONT_END) $(FLOW_DIR)/final.gds $(A2_LAYOUT_DIR)/final.gds

# Failing case: A2 with one GatPoly shape of its offset gate's master moved by 0.1 um must differ from A0 on that layer.
test_xor_front_end_a2: $(A2_LAYOUT_DIR)/final.gds
	@mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) tests/xor/mutate_gds.py --gds $(A2_LAYOUT_DIR)/final.gds --out $(XOR_DIR)/a2_poly_moved.gds \
	  --move-layer 5/0 --cell sg13g2_a21o_1 --dx-um 0.1
	@if $(XOR_FRONT_END) $(FLOW_DIR)/final.gds $(XOR_DIR)/a2_poly_moved.gds > $(XOR_DIR)/a2_poly_moved.log; then \
	  echo "test_xor_front_end_a2: FAIL, the moved GatPoly shape passed"; exit 1; fi
	@grep -E "^(FAIL|  difference|xor_front_end:)" $(XOR_DIR)/a2_poly_moved.log
	@grep -q "^FAIL GatPoly.drawing 5/0 differs" $(XOR_DIR)/a2_poly_moved.log \
	  || { echo "test_xor_front_end_a2: FAIL, GatPoly was not the layer named"; exit 1; }
	@rm -f $(XOR_DIR)/a2_poly_moved.gds
	@echo "test_xor_front_end_a2: PASS, the moved GatPoly shape is caught"

# Spare cells taken by A0's register port ECO, A1 and A2 and those left, with the figures in runs/spare_cells.csv beside
# the sign-off record. A0's layout as the flow finished it, before the ECO, is the first, with no spare in use.
SPARE_USAGE = python3 scripts/spare_usage.py --def cpm_rx_before_port_eco=$(FLOW_DIR)/6_final.def --def cpm_rx=$(FLOW_DIR)/final.def \
              --def cpm_rx_a1=$(A1_LAYOUT_DIR)/final.def
.PHONY: spare_usage test_spare_usage
spare_usage: $(A2_LAYOUT_DIR)/final.def
	$(SPARE_USAGE) --def cpm_rx_a2=$(A2_LAYOUT_DIR)/final.def --csv runs/spare_cells.csv --groups $(A2_ECO_DIR)/spare_groups.csv

# Failing case: A1 read as the first revision, which must use no spare cell (it holds A0's 19 and its own 86), and A0
# after it, which frees A1's
test_spare_usage: $(A1_LAYOUT_DIR)/final.def
	@if python3 scripts/spare_usage.py --def cpm_rx_a1=$(A1_LAYOUT_DIR)/final.def --def cpm_rx=$(FLOW_DIR)/final.def \
	  > $(A2_ECO_DIR)/spare_usage_bad.log; then echo "test_spare_usage: FAIL, A1 before A0 passed"; exit 1; fi
	@grep -E "^(FAIL|spare_usage:)" $(A2_ECO_DIR)/spare_usage_bad.log
	@grep -q "^FAIL cpm_rx_a1 already uses 105 spare cells" $(A2_ECO_DIR)/spare_usage_bad.log \
	  && grep -q "^FAIL cpm_rx frees 86 spare cells" $(A2_ECO_DIR)/spare_usage_bad.log \
	  || { echo "test_spare_usage: FAIL, the cells in use were not named"; exit 1; }
	@echo "test_spare_usage: PASS, spare cells in use before the first respin and freed later are caught"

# Clock arrival at the port registers of A2, as check_clocks reads A0's
.PHONY: check_clocks_a2
check_clocks_a2: $(A2_LAYOUT_DIR)/final.def
	CHECK_ODB=$(A2_LAYOUT_DIR)/final.odb CHECK_SPEF=$(A2_LAYOUT_DIR)/final $(PNR_RUN) -log $(A2_ECO_DIR)/check_clocks.log \
	  scripts/check_clocks.tcl > /dev/null 2>&1; status=$$?; grep -E "^(clk|reg_clk|FAIL|clocks:)" $(A2_ECO_DIR)/check_clocks.log; exit $$status

# The respin's whole run: its sources, synthesis and layout, the project's checks of the ECO, then every sign-off check
.PHONY: signoff_a2 check_a2
signoff_a2: $(FLOW_DIR)/final.gds a2_rtl a2_tb a2_synth a2_gds xor_front_end_a2 test_xor_front_end_a2 test_xor_front_end \
            equivalence_routed_a2 \
            spare_usage test_spare_usage check_clocks_a2 a2_start_check test_a2_start_check test_a2_bench
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(A2_LAYOUT_DIR)/final.def SCAN_DIR=$(A2_LAYOUT_DIR)/scansim
	signoff run signoff/cpm_rx_a2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_a2

# Continuous integration of the respin: its function checks and start-vector check, the ECO and its equivalence
# The front-end XOR and the XOR's failing cases run with the release target signoff_a2, to keep CI near 30 minutes.
check_a2: a2_rtl a2_tb a2_start_check test_a2_start_check a2_gds equivalence_routed_a2
	signoff run signoff/cpm_rx_a2.toml --only lock,design,bench --out $(BUILD)/signoff/bench_a2

# Residual errors of A0, A1 and A2 on the model, for the specification's table
GAIN_PROCESSES := 7
.PHONY: gain_table
gain_table:
	@mkdir -p $(BUILD)
	python3 -m model.gain --processes $(GAIN_PROCESSES) --out $(BUILD)/gain_table.rst
	python3 -m model.gain --differences --processes $(GAIN_PROCESSES) --out $(BUILD)/gain_differences.rst

# GDS streams compared without their time stamps, which every stream-out writes anew, so that a rebuilt revision can be
# held to its released GDS: make same_gds GDS_FILES="released.gds rebuilt.gds"
GDS_FILES ?=
.PHONY: same_gds test_same_gds
same_gds:
	@test -n "$(GDS_FILES)" || { echo "same_gds: name the streams in GDS_FILES"; exit 1; }
	python3 scripts/gds_digest.py --same $(GDS_FILES)

# Failing cases: A0 against A1, whose wires differ, and a missing stream
test_same_gds: $(FLOW_DIR)/final.gds $(A1_LAYOUT_DIR)/final.gds
	@if python3 scripts/gds_digest.py --same $(FLOW_DIR)/final.gds $(A1_LAYOUT_DIR)/final.gds > $(A2_ECO_DIR)/same_gds_bad.log; then \
	  echo "test_same_gds: FAIL, A0 and A1 passed as the same stream"; exit 1; fi
	@grep -q "^gds_digest: FAIL, the streams differ beyond their time stamps" $(A2_ECO_DIR)/same_gds_bad.log \
	  || { echo "test_same_gds: FAIL, the difference was not reported"; exit 1; }
	@if python3 scripts/gds_digest.py --same $(FLOW_DIR)/final.gds $(A2_ECO_DIR)/missing.gds > $(A2_ECO_DIR)/same_gds_missing.log; then \
	  echo "test_same_gds: FAIL, a missing stream passed"; exit 1; fi
	@grep -m 1 "^FAIL" $(A2_ECO_DIR)/same_gds_missing.log
	@echo "test_same_gds: PASS, different layouts and a missing stream are caught"
