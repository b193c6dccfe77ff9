# Revision C0: full-layer speed grade at 7.2 ns, its RTL in c0/rtl, built by the project's flow in build/c0

C0_DIR := $(BUILD)/c0
C0_THREADS := 4
C0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("c0/design.json"))["files"]))')
C0_FLOW = $(MAKE) --no-print-directory THREADS=$(C0_THREADS) SYNTH_DIR=$(C0_DIR)/synth FLOW_DIR=$(C0_DIR)/flow \
          RTL_FILES="$(C0_RTL_FILES)" FLOW_SETTINGS=c0/settings.tcl PIN_REFERENCE_DEF=$(FLOW_DIR)/2_floorplan.def \
          FUNC_SDC=constraints/c0/func.sdc LAYOUT_SDC=constraints/c0/layout.sdc \
          PNR_CTS_ARGS="$(C0_PNR_CTS_ARGS)" MACRO_SCHEDULE="$(C0_MACRO_SCHEDULE)"

# Lead of each 512-word SRAM's read clock over its capture flops, in ns (specification, "Revision C0", "Clock schedule")
C0_MACRO_SCHEDULE := slow 0.40 0.75 fast 0.15 0.45

# C0's pins are A0's, copied from A0's floorplan. Where the caller has built that floorplan first (A0_PINS_READY=1, as
# make check does), C0 takes it as it stands and leaves A0's stage hashes to A0's own run beside it.
C0_PIN_REFERENCE = $(if $(A0_PINS_READY),,$(FLOW_DIR)/2_floorplan.def)

.PHONY: c0_synth c0_place c0_cts c0_route c0_gds
c0_synth: $(C0_PIN_REFERENCE)
	$(C0_FLOW) synth

# C0's RTL synthesized as its layout's netlist was, for sign-off
.PHONY: c0_rtl_synth
c0_rtl_synth:
	$(C0_FLOW) rtl_synth

c0_place: $(C0_PIN_REFERENCE)
	$(C0_FLOW) place

c0_cts: $(C0_PIN_REFERENCE)
	$(C0_FLOW) cts

c0_route: $(C0_PIN_REFERENCE)
	$(C0_FLOW) route

c0_gds: $(C0_PIN_REFERENCE)
	$(C0_FLOW) gds

# A0's final DEF, which C0's pins, pin order, outline and ports must equal
$(C0_DIR)/a0_final.def: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Project checks of C0's layout and RTL, as B0's, on C0's folders
C0_SPARE_OPTIONS := --revision-ties $(addprefix --grid-gate ,u_clock_gate u_filter_gate u_record_gate u_inner_gate u_outer_gate u_decision_gate) \
                    --anchor acs:u_inner.state_metric:u_inner_gate \
                    --anchor acs_outer:u_outer.state_metric:u_outer_gate --anchor decision:u_decision_reg.:u_decision_gate
C0_CHECK = $(C0_FLOW) SPARE_OPTIONS="$(C0_SPARE_OPTIONS)" SCAN_DIR=$(C0_DIR)/scansim

.PHONY: c0_layout_checks c0_rtl_checks early_c0 signoff_timing_c0 c0_timing_classes check_c0_function check_c0_layout check_c0 signoff_c0 c0_pictures

c0_layout_checks: c0_gds
	$(C0_CHECK) check_floorplan test_check_floorplan check_spares test_check_spares check_clocks test_check_clocks \
	  test_check_clock_schedule scan_shift test_scan_shift

# As for B0, the pin checks' case of the outer SISO's unreset valid bits does not apply, since the outer gate holds them.
c0_rtl_checks: c0_tb
	$(MAKE) --no-print-directory reset_xcheck test_reset_xcheck RTL_FILES="$(C0_RTL_FILES)" XCHECK_DIR=$(C0_DIR)/xcheck \
	  XCHECK_PLUSARGS="+id=43504d23 +period_ns=7.2"
	$(MAKE) --no-print-directory pin_checks test_pin_checks RTL_FILES="$(C0_RTL_FILES)" PINS_RTL_DIR=c0/rtl \
	  PINS_TB_DIR=$(C0_DIR)/tb PINS_DIR=$(C0_DIR)/pins PINS_PLUSARGS="+cases=tests/cases/a2 +gates=21" PINS_STAGE_VALID_CASE= \
	  PINS_PERIOD=7.2

early_c0: c0_place c0_rtl_synth
	signoff run signoff/cpm_rx_c0.toml --early $(C0_DIR)/flow/3_place.def --out $(BUILD)/signoff/early_c0

signoff_timing_c0: c0_gds c0_rtl_synth
	signoff run signoff/cpm_rx_c0.toml --only slack,electrical --out $(BUILD)/signoff/timing_c0

# Endpoints of a routed layout by class, in the flow's timer: layout files without their extension, SDC, mode, log.
# Endpoints under TABLE_SLACK count, so that a layout that meets shows its closest classes.
TABLE_SLACK ?= 0
define timing_classes
	CHECK_ODB=$(1).odb CHECK_SPEF=$(1) TIMING_SDC=$(2) TIMING_MODE=$(3) SLACK_LIMIT=$(TABLE_SLACK) \
	  $(PNR_TOOL) -exit -no_init -no_splash -threads $(C0_THREADS) -log $(4) scripts/timing_classes.tcl > /dev/null 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -E "^($(3)|class)" $(4)
endef

c0_timing_classes: c0_gds
	$(call timing_classes,$(C0_DIR)/flow/final,constraints/c0/func.sdc,func,$(C0_DIR)/flow/timing_classes_func.log)
	$(call timing_classes,$(C0_DIR)/flow/final,constraints/shift.sdc,shift,$(C0_DIR)/flow/timing_classes_shift.log)

# The two mutants that survive sign-off's draw on C0's RTL: the inner pass_done term, proved equal under the lane's
# token rule, and the outer valid bits' reset, caught at the SRAM pins, each with its failing case
.PHONY: c0_survivor_checks
c0_survivor_checks: c0_tb
	$(MAKE) --no-print-directory c0_pass_done_proof test_c0_pass_done_proof c0_write_check test_c0_write_check

# Continuous integration of C0 in two parts, as for B0
check_c0_function: function_c0 c0_rtl_checks c0_gate_check test_c0_gate_check c0_survivor_checks
	@echo "check_c0_function: all steps passed"

check_c0_layout: c0_layout_checks early_c0 signoff_timing_c0 equivalence_routed_c0
	@echo "check_c0_layout: all steps passed"

check_c0: check_c0_function check_c0_layout

# The release run of C0: its layout and checks, then every sign-off check against A0's pins and outline
signoff_c0: c0_rtl_synth c0_rtl_checks c0_gate_check test_c0_gate_check c0_survivor_checks c0_layout_checks equivalence_routed_c0 $(C0_DIR)/a0_final.def
	signoff run signoff/cpm_rx_c0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_c0

# Pictures of C0's routed layout and of its units, placed beside the documents
c0_pictures: c0_gds
	$(C0_FLOW) unit_picture PICTURE_DIR=$(C0_DIR)/pictures UNIT_PICTURE=doc/c0_units.png
	cp $(C0_DIR)/flow/routed.png doc/c0_layout.png

# Timing table: B0's routed layout timed as sign-off times C0, with C0's configuration pointed at B0's files, and its
# endpoints grouped by class in the flow's timer, setup and hold in the functional mode and hold in shift mode
C0_TABLE_DIR = $(C0_DIR)/table
.PHONY: c0_timing_table
c0_timing_table: b0_gds
	@mkdir -p $(C0_TABLE_DIR)
	sed -e 's#build/c0/#build/b0/#g' -e 's#^design = "c0/design.json"#design = "b0/design.json"#' signoff/cpm_rx_c0.toml \
	  > $(C0_TABLE_DIR)/b0_at_c0.toml
	signoff run $(C0_TABLE_DIR)/b0_at_c0.toml --only slack -j $(C0_THREADS) --out $(BUILD)/signoff/table_b0 || true
	$(call timing_classes,$(B0_DIR)/flow/final,constraints/c0/func.sdc,func,$(C0_TABLE_DIR)/b0_func.log)
	$(call timing_classes,$(B0_DIR)/flow/final,constraints/shift.sdc,shift,$(C0_TABLE_DIR)/b0_shift.log)

# Function of C0: lock, bench at 7.2 ns, coverage and mutants
.PHONY: function_c0
function_c0: c0_tb
	signoff run signoff/cpm_rx_c0.toml --only lock,design,bench,coverage,mutants -j $(C0_THREADS) --out $(BUILD)/signoff/function_c0

# C0's clock tree cell by cell (scripts/clock_tree_levels.py)
.PHONY: c0_clock_tree_levels
c0_clock_tree_levels: c0_gds
	$(C0_FLOW) clock_tree_levels
