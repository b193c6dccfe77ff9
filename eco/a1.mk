# Respin A1: metal-only ECO on A0's routed database, included by the Makefile

# The respin's setting is the start state of eco/a1/a1.mk (A1_START_STATE), which the RTL copy takes too. The start
# parity picks no cell, since at step 0 the slot of a state is the same for both parities.
# A1_LAYOUT_DIR and A1_ECO_DIR may be moved for a run with another start state.
A1_START_DIR := $(BUILD)/a1_eco
A1_ECO_DIR ?= $(A1_START_DIR)
A1_LAYOUT_DIR ?= $(BUILD)/a1
A1_THREADS := 4
A1_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(A1_THREADS)
A1_ENV = A0_ODB=$(A1_START_DIR)/a0_final.odb A1_ECO_DIR=$(A1_ECO_DIR) A1_DIR=$(A1_LAYOUT_DIR) A1_START_STATE=$(A1_START_STATE)

.PHONY: a1 a1_gds a1_signoff_layout
a1: $(A1_LAYOUT_DIR)/final.def
a1_gds: $(A1_LAYOUT_DIR)/final.gds

# A0's final database and DEF, copied once they change, so that A1 starts from the database that A0 signed off
# The flow's own rules are not asked to remake A0 here.
$(A1_START_DIR)/a0_final.odb: FORCE
	@mkdir -p $(@D)
	@test -f $(FLOW_DIR)/final.odb -a -f $(FLOW_DIR)/final.def || { echo "a1: A0 has no final database in $(FLOW_DIR)"; exit 1; }
	@cmp -s $(FLOW_DIR)/final.odb $@ || { cp $(FLOW_DIR)/final.odb $@ && cp $(FLOW_DIR)/final.def $(A1_START_DIR)/a0_final.def \
	  && echo "a1: A0 database copied from $(FLOW_DIR)"; }

$(A1_ECO_DIR)/setting.sha256: eco/a1_eco.tcl FORCE
	$(call input_hash,$(PNR_VERSION) $(A1_START_STATE))

# Pin changes, then the route of the changed nets with every other wire held, then the splice into A0's DEF
$(A1_ECO_DIR)/a1_patched.def: $(A1_START_DIR)/a0_final.odb $(A1_ECO_DIR)/setting.sha256 eco/a1_eco.tcl flow/settings/cts.tcl
	$(A1_ENV) $(A1_RUN) -log $(A1_ECO_DIR)/eco.log eco/a1_eco.tcl > /dev/null 2>&1 || { tail -20 $(A1_ECO_DIR)/eco.log; exit 1; }
	@grep "^a1:" $(A1_ECO_DIR)/eco.log

$(A1_ECO_DIR)/a1_route.def: $(A1_ECO_DIR)/a1_patched.def eco/a1_route.tcl flow/settings/route.tcl
	$(A1_ENV) $(A1_RUN) -log $(A1_ECO_DIR)/route.log eco/a1_route.tcl > /dev/null 2>&1 || { tail -20 $(A1_ECO_DIR)/route.log; exit 1; }
	@grep -E "^a1 route:|Completing 100%|ANT-000[12]" $(A1_ECO_DIR)/route.log
	@test ! -s $(A1_ECO_DIR)/route_drc.rpt || { echo "a1: the router left violations, see $(A1_ECO_DIR)/route_drc.rpt"; exit 1; }

$(A1_ECO_DIR)/a1_spliced.def: $(A1_ECO_DIR)/a1_route.def eco/splice_nets.py
	python3 eco/splice_nets.py --base $(A1_ECO_DIR)/a1_patched.def --routed $(A1_ECO_DIR)/a1_route.def \
	  --nets $(A1_ECO_DIR)/changed_nets.txt --out $@

# Database, DEF, netlists and parasitics, as the flow's final stage writes them
$(A1_LAYOUT_DIR)/final.def: $(A1_ECO_DIR)/a1_spliced.def eco/a1_finish.tcl flow/extract.tcl flow/rcx.tcl $(LAYOUT_CONSTRAINTS)
	$(A1_ENV) $(A1_RUN) -log $(A1_ECO_DIR)/finish.log eco/a1_finish.tcl > /dev/null 2>&1 || { tail -20 $(A1_ECO_DIR)/finish.log; exit 1; }
	@test ! -s $(A1_ECO_DIR)/check_drc.rpt || { echo "a1: the router's check found violations, see $(A1_ECO_DIR)/check_drc.rpt"; exit 1; }
	@grep "^worst slack" $(A1_ECO_DIR)/finish.log

$(A1_LAYOUT_DIR)/final.gds: $(A1_LAYOUT_DIR)/final.def flow/gds.py $(CELL_GDS)
	klayout -zz -r flow/gds.py -rd def_file=$(A1_LAYOUT_DIR)/final.def -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@ > $(A1_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(A1_LAYOUT_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(A1_LAYOUT_DIR)/gds.log

# Sign-off checks of the frozen layout that run in minutes
A1_SIGNOFF_CHECKS ?= frozen,placement,macros,grid,antenna
a1_signoff_layout: $(A1_LAYOUT_DIR)/final.gds
	signoff run signoff/cpm_rx_a1.toml --only $(A1_SIGNOFF_CHECKS) --out $(A1_ECO_DIR)/so

# A1's RTL synthesized as A0's was, which sign-off's equivalence check compares with the ECO's netlist
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/a1/design.json"))["files"]))')
.PHONY: a1_synth
a1_synth: a1_rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(A1_LAYOUT_DIR)/synth RTL_FILES="$(A1_RTL_FILES)" SYNTH_FILES="$(A1_RTL_FILES)"

# The respin's whole run: its sources, synthesis and layout, the project's checks of the ECO, then every sign-off check
.PHONY: signoff_a1
signoff_a1: $(FLOW_DIR)/final.gds a1_rtl a1_tb a1_synth a1_gds xor_front_end equivalence_routed_a1
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(A1_LAYOUT_DIR)/final.def SCAN_DIR=$(A1_LAYOUT_DIR)/scansim
	signoff run signoff/cpm_rx_a1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_a1

# Continuous integration of the respin: its function checks, the ECO, its equivalence and the front-end XOR
.PHONY: check_a1
check_a1: a1_rtl a1_tb a1_gds equivalence_routed_a1 xor_front_end
	signoff run signoff/cpm_rx_a1.toml --only lock,design,bench --out $(BUILD)/signoff/function_a1
