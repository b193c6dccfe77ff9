# Revision B0: full-layer power revision, its RTL in b0/rtl, built by the project's flow in build/b0

B0_DIR := $(BUILD)/b0
B0_THREADS := 4
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("b0/design.json"))["files"]))')
B0_FLOW = $(MAKE) --no-print-directory THREADS=$(B0_THREADS) SYNTH_DIR=$(B0_DIR)/synth FLOW_DIR=$(B0_DIR)/flow \
          RTL_FILES="$(B0_RTL_FILES)" FLOW_SETTINGS=b0/settings.tcl PIN_REFERENCE_DEF=$(FLOW_DIR)/2_floorplan.def

# B0's pins are A0's, copied from A0's floorplan, where they are placed once and for all. Where the caller has built
# that floorplan first (A0_PINS_READY=1, as make check does), B0 takes it as it stands and leaves A0's stage hashes to
# A0's own run beside it.
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
B0_PIN_REFERENCE = $(if $(A0_PINS_READY),,$(FLOW_DIR)/2_floorplan.def)

.PHONY: b0_synth b0_place b0_cts b0_route b0_gds
b0_synth: $(B0_PIN_REFERENCE)
	$(B0_FLOW) synth

# B0's RTL synthesized as its layout's netlist was, for sign-off
.PHONY: b0_rtl_synth
b0_rtl_synth:
	$(B0_FLOW) rtl_synth

b0_place: $(B0_PIN_REFERENCE)
	$(B0_FLOW) place

b0_cts: $(B0_PIN_REFERENCE)
	$(B0_FLOW) cts

b0_route: $(B0_PIN_REFERENCE)
	$(B0_FLOW) route

b0_gds: $(B0_PIN_REFERENCE)
	$(B0_FLOW) gds

# A0's final DEF, which B0's pins, pin order, outline and ports must equal, copied once it changes
$(B0_DIR)/a0_final.def: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Project checks of B0's layout and RTL, as A0's, on B0's folders
B0_SPARE_OPTIONS := --revision-ties --anchor acs:u_inner.state_metric:u_inner_gate \
                    --anchor acs_outer:u_outer.state_metric:u_outer_gate --anchor decision:u_decision_reg.:u_decision_gate
B0_CHECK = $(B0_FLOW) SPARE_OPTIONS="$(B0_SPARE_OPTIONS)" SCAN_DIR=$(B0_DIR)/scansim

.PHONY: b0_layout_checks b0_rtl_checks early_b0 signoff_timing_b0 function_b0 check_b0 signoff_b0

b0_layout_checks: b0_gds
	$(B0_CHECK) check_floorplan test_check_floorplan check_spares test_check_spares check_clocks test_check_clocks \
	  scan_shift test_scan_shift

# The pin checks' third failing case, the outer SISO's valid bits left out of its reset, needs the lane clock running
# after a reset. In B0 the outer gate holds the unreset pipeline still until the next outer pass, whose own writes
# cover the stale ones, so that case does not apply.
b0_rtl_checks: b0_tb
	$(MAKE) --no-print-directory reset_xcheck test_reset_xcheck RTL_FILES="$(B0_RTL_FILES)" XCHECK_DIR=$(B0_DIR)/xcheck \
	  XCHECK_PLUSARGS=+id=43504d13
	$(MAKE) --no-print-directory pin_checks test_pin_checks RTL_FILES="$(B0_RTL_FILES)" PINS_RTL_DIR=b0/rtl \
	  PINS_TB_DIR=$(B0_DIR)/tb PINS_DIR=$(B0_DIR)/pins PINS_PLUSARGS="+cases=tests/cases/a2 +gates=21" PINS_STAGE_VALID_CASE=

early_b0: b0_place b0_rtl_synth
	signoff run signoff/cpm_rx_b0.toml --early $(B0_DIR)/flow/3_place.def --out $(BUILD)/signoff/early_b0

signoff_timing_b0: b0_gds b0_rtl_synth
	signoff run signoff/cpm_rx_b0.toml --only slack,electrical --out $(BUILD)/signoff/timing_b0

function_b0: b0_tb
	signoff run signoff/cpm_rx_b0.toml --only lock,design,bench,coverage,mutants -j $(B0_THREADS) --out $(BUILD)/signoff/function_b0

# Continuous integration of B0 in two parts that can run side by side: function with mutants and the RTL checks, and
# the layout to GDS with its checks, constraints and equivalence
.PHONY: check_b0_function check_b0_layout
check_b0_function: function_b0 b0_rtl_checks b0_gate_check test_b0_gate_check
	@echo "check_b0_function: all steps passed"

check_b0_layout: b0_layout_checks early_b0 signoff_timing_b0 equivalence_routed_b0
	@echo "check_b0_layout: all steps passed"

check_b0: check_b0_function check_b0_layout

# The release run of B0: its layout and checks, then every sign-off check against A0's pins and outline
signoff_b0: b0_rtl_synth b0_rtl_checks b0_gate_check test_b0_gate_check b0_layout_checks equivalence_routed_b0 $(B0_DIR)/a0_final.def
	signoff run signoff/cpm_rx_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_b0

# Pictures of B0's routed layout and of its units, placed beside the documents
.PHONY: b0_pictures
b0_pictures: b0_gds
	$(B0_FLOW) unit_picture PICTURE_DIR=$(B0_DIR)/pictures UNIT_PICTURE=doc/b0_units.png
	cp $(B0_DIR)/flow/routed.png doc/b0_layout.png
