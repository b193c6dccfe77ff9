# Tool commands of the flow steps, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Versions go into each stage's input hash, so a new tool release redoes the stage.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1)
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>&1 | tail -n 1)

# Synthesis: tools/synth.tcl OUT_DIR, settings from the exported variables
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: OpenROAD scripts of flow/
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Names of OpenSTA commands that the layout tool renames, sourced by the project's check scripts
export PNR_NAMES := tools/pnr_names.tcl

# Clock tree options beyond OpenROAD's: the tree spends skew on timing unless -max_skew bounds it, and the lane clock
# gates must stay single for the respin and the equivalence check.
PNR_CTS_ARGS := -max_skew 0.20 -no_gate_clones

# C0 also builds the clock latencies that its tree script sets on the SRAM clock pins as skew.
C0_PNR_CTS_ARGS := $(PNR_CTS_ARGS) -latency_as_skew

# Equivalence of the RTL's synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs one level down.
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_LIBS = $(abspath $(SLOW_LIB) $(MACRO_SLOW_LIBS))
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))

equivalence: rtl_synth
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(THREADS) \
	  -o $(EQUIVALENCE_DIR)/inputs/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	cp $(RTL_SYNTH_DIR)/$(DESIGN).v $(EQUIVALENCE_DIR)/inputs/net.v
	cp -r $(RTL_SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of the routed netlist with the RTL
# Scan is compared in functional mode: scan_out comes off the reference and off a copy of the netlist, and scan_en is
# held low by the job. The synthesis stages are no hints here, since the layout has resized and buffered the netlist.
ROUTED_EQUIVALENCE_DIR = $(BUILD)/equivalence_routed

equivalence_routed: $(FLOW_DIR)/final.v
	rm -rf $(ROUTED_EQUIVALENCE_DIR)
	mkdir -p $(ROUTED_EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(THREADS) --remove-port scan_out \
	  -o $(ROUTED_EQUIVALENCE_DIR)/inputs/ref.v $(RTL_FILES) > $(ROUTED_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(FLOW_DIR)/final.v > $(ROUTED_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(ROUTED_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(ROUTED_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of A1's routed netlist with the A1 RTL, as for A0, on a copy of the RTL wired for the same start state
A1_EQUIVALENCE_DIR = $(A1_ECO_DIR)/equivalence_state$(A1_START_STATE)
A1_EQUIVALENCE_RTL = $(patsubst rtl/%,$(A1_EQUIVALENCE_DIR)/design/rtl/%,$(RTL_FILES))

.PHONY: equivalence_routed_a1
equivalence_routed_a1: a1
	rm -rf $(A1_EQUIVALENCE_DIR)
	mkdir -p $(A1_EQUIVALENCE_DIR)/inputs
	$(call a1_rtl_copy,$(A1_EQUIVALENCE_DIR)/design,$(A1_START_STATE))
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(A1_THREADS) --remove-port scan_out \
	  -o $(A1_EQUIVALENCE_DIR)/inputs/ref.v $(A1_EQUIVALENCE_RTL) > $(A1_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(A1_LAYOUT_DIR)/final.v > $(A1_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(A1_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(A1_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(A1_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of A2's routed netlist with the A2 RTL, as for A0 and A1
A2_EQUIVALENCE_DIR = $(A2_ECO_DIR)/equivalence
A2_EQUIVALENCE_RTL = $(patsubst rtl/%,$(A2_EQUIVALENCE_DIR)/design/rtl/%,$(RTL_FILES))

.PHONY: equivalence_routed_a2
equivalence_routed_a2: a2
	rm -rf $(A2_EQUIVALENCE_DIR)
	mkdir -p $(A2_EQUIVALENCE_DIR)/inputs
	$(call a2_rtl_copy,$(A2_EQUIVALENCE_DIR)/design)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(A2_THREADS) --remove-port scan_out \
	  -o $(A2_EQUIVALENCE_DIR)/inputs/ref.v $(A2_EQUIVALENCE_RTL) > $(A2_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(A2_LAYOUT_DIR)/final.v > $(A2_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(A2_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(A2_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(A2_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of B0's routed netlist with B0's RTL, as for A0
B0_EQUIVALENCE_DIR = $(B0_DIR)/equivalence

.PHONY: equivalence_routed_b0
equivalence_routed_b0: b0_gds
	rm -rf $(B0_EQUIVALENCE_DIR)
	mkdir -p $(B0_EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(B0_THREADS) --remove-port scan_out \
	  -o $(B0_EQUIVALENCE_DIR)/inputs/ref.v $(B0_RTL_FILES) > $(B0_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(B0_DIR)/flow/final.v > $(B0_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(B0_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(B0_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(B0_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of C0's routed netlist with C0's RTL, as for A0
C0_EQUIVALENCE_DIR = $(C0_DIR)/equivalence

.PHONY: equivalence_routed_c0
equivalence_routed_c0: c0_gds
	rm -rf $(C0_EQUIVALENCE_DIR)
	mkdir -p $(C0_EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(C0_THREADS) --remove-port scan_out \
	  -o $(C0_EQUIVALENCE_DIR)/inputs/ref.v $(C0_RTL_FILES) > $(C0_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(C0_DIR)/flow/final.v > $(C0_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(C0_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(C0_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(C0_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of D0's routed netlist with D0's RTL, as for A0
D0_EQUIVALENCE_DIR = $(D0_DIR)/equivalence

.PHONY: equivalence_routed_d0
equivalence_routed_d0: d0_gds
	rm -rf $(D0_EQUIVALENCE_DIR)
	mkdir -p $(D0_EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(D0_THREADS) --remove-port scan_out \
	  -o $(D0_EQUIVALENCE_DIR)/inputs/ref.v $(D0_RTL_FILES) > $(D0_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(D0_DIR)/flow/final.v > $(D0_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(D0_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(D0_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(D0_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Equivalence of E0's routed netlist with E0's RTL, as for A0
E0_EQUIVALENCE_DIR = $(E0_DIR)/equivalence

.PHONY: equivalence_routed_e0
equivalence_routed_e0: e0_gds
	rm -rf $(E0_EQUIVALENCE_DIR)
	mkdir -p $(E0_EQUIVALENCE_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(E0_THREADS) --remove-port scan_out \
	  -o $(E0_EQUIVALENCE_DIR)/inputs/ref.v $(E0_RTL_FILES) > $(E0_EQUIVALENCE_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(E0_DIR)/flow/final.v > $(E0_EQUIVALENCE_DIR)/inputs/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@THREADS@|$(E0_THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(E0_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(E0_EQUIVALENCE_DIR)) && eqcheck --config job.yaml
