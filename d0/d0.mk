# Revision D0: two-lane derivative of C0 in its own outline, its RTL in d0/rtl, built by the project's flow in build/d0

D0_DIR := $(BUILD)/d0
D0_THREADS := 4
D0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("d0/design.json"))["files"]))')
D0_FLOW = $(MAKE) --no-print-directory THREADS=$(D0_THREADS) SYNTH_DIR=$(D0_DIR)/synth FLOW_DIR=$(D0_DIR)/flow \
          RTL_FILES="$(D0_RTL_FILES)" FLOW_SETTINGS=d0/settings.tcl PIN_ORDER_DEF=$(D0_PIN_ORDER) \
          FUNC_SDC=constraints/c0/func.sdc LAYOUT_SDC=constraints/c0/layout.sdc \
          PNR_CTS_ARGS="$(C0_PNR_CTS_ARGS)" MACRO_SCHEDULE="$(D0_MACRO_SCHEDULE)"

# C0's window for the 512-word SRAMs' lead over their capture flops
D0_MACRO_SCHEDULE = $(C0_MACRO_SCHEDULE)

# D0's pins keep the edges and the order along each edge of A0's floorplan, in D0's own outline.
D0_PIN_ORDER := $(FLOW_DIR)/2_floorplan.def
D0_PIN_PREREQUISITE = $(if $(A0_PINS_READY),,$(D0_PIN_ORDER))

.PHONY: d0_synth d0_floorplan d0_place d0_cts d0_route d0_gds
d0_synth:
	$(D0_FLOW) synth

# D0's RTL synthesized as its layout's netlist was, for sign-off
.PHONY: d0_rtl_synth
d0_rtl_synth:
	$(D0_FLOW) rtl_synth

d0_floorplan: $(D0_PIN_PREREQUISITE)
	$(D0_FLOW) floorplan

d0_place: $(D0_PIN_PREREQUISITE)
	$(D0_FLOW) place

d0_cts: $(D0_PIN_PREREQUISITE)
	$(D0_FLOW) cts

d0_route: $(D0_PIN_PREREQUISITE)
	$(D0_FLOW) route

d0_gds: $(D0_PIN_PREREQUISITE)
	$(D0_FLOW) gds

# A0's final DEF, whose pin edges, pin order and ports D0 must keep
$(D0_DIR)/a0_final.def: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Project checks of D0's layout, as C0's, on D0's folders
D0_SPARE_OPTIONS = --lanes 2 $(C0_SPARE_OPTIONS)
D0_CHECK = $(D0_FLOW) SPARE_OPTIONS="$(D0_SPARE_OPTIONS)" SCAN_DIR=$(D0_DIR)/scansim
D0_OUTLINE_CHECK = python3 scripts/check_floorplan.py --derived-outline --settings flow/settings/floorplan.tcl \
                   --settings flow/settings/place.tcl $(FLOW_LEFS)

.PHONY: d0_outline_check test_d0_outline_check d0_layout_checks early_d0 signoff_timing_d0 d0_timing_classes
.PHONY: check_d0_layout check_d0 signoff_d0 d0_pictures

# D0's outline against its netlist, on the floorplan's DEF
d0_outline_check: d0_floorplan
	$(D0_OUTLINE_CHECK) --settings d0/settings.tcl --def $(D0_DIR)/flow/2_floorplan.def

# Failing case: D0's floorplan built 5% wider than derived
D0_WIDE_DIR = $(D0_DIR)/floorplan_wide
test_d0_outline_check: d0_floorplan
	$(D0_FLOW) floorplan FLOW_DIR=$(D0_WIDE_DIR) FLOW_SETTINGS=tests/cases/floorplan_d0_wide.tcl
	@if $(D0_OUTLINE_CHECK) --settings tests/cases/floorplan_d0_wide.tcl --def $(D0_WIDE_DIR)/2_floorplan.def \
	  > $(D0_WIDE_DIR)/check.log; then echo "test_d0_outline_check: FAIL, a core 5% too wide passed"; exit 1; fi
	@grep "FAIL the outline is not derived from the netlist" $(D0_WIDE_DIR)/check.log
	@echo "test_d0_outline_check: PASS, a core 5% too wide is caught"

d0_layout_checks: d0_gds
	$(MAKE) --no-print-directory d0_outline_check test_d0_outline_check
	$(D0_CHECK) check_floorplan test_check_floorplan check_spares test_check_spares check_clocks test_check_clocks \
	  test_check_clock_schedule scan_shift test_scan_shift

early_d0: d0_place d0_rtl_synth
	signoff run signoff/cpm_rx_d0.toml --early $(D0_DIR)/flow/3_place.def --out $(BUILD)/signoff/early_d0

signoff_timing_d0: d0_gds d0_rtl_synth
	signoff run signoff/cpm_rx_d0.toml --only slack,electrical --out $(BUILD)/signoff/timing_d0

# Endpoints of D0's routed layout by class, as for C0
d0_timing_classes: d0_gds
	$(call timing_classes,$(D0_DIR)/flow/final,constraints/c0/func.sdc,func,$(D0_DIR)/flow/timing_classes_func.log)
	$(call timing_classes,$(D0_DIR)/flow/final,constraints/shift.sdc,shift,$(D0_DIR)/flow/timing_classes_shift.log)

# Timing table of D0 by class: the placed database with placement parasitics and ideal clocks, and the routed one,
# endpoints under 0.3 ns counted
D0_TABLE_DIR = $(D0_DIR)/table
.PHONY: d0_timing_table d0_lane_bands
d0_timing_table: d0_gds
	@mkdir -p $(D0_TABLE_DIR)
	CHECK_ODB=$(D0_DIR)/flow/3_place.odb TIMING_SDC=constraints/c0/func.sdc TIMING_MODE=func SLACK_LIMIT=0.3 TIMING_IDEAL_CLOCKS=1 \
	  $(PNR_TOOL) -exit -no_init -no_splash -threads $(D0_THREADS) -log $(D0_TABLE_DIR)/placed_func.log \
	  scripts/timing_classes.tcl > /dev/null 2>&1 || { tail -20 $(D0_TABLE_DIR)/placed_func.log; exit 1; }
	@grep -E "^(func|class)" $(D0_TABLE_DIR)/placed_func.log
	$(MAKE) --no-print-directory d0_timing_classes TABLE_SLACK=0.3

# Lane cells outside their own lane's band, by unit
d0_lane_bands: d0_place
	python3 scripts/lane_bands.py --def $(D0_DIR)/flow/3_place.def --settings flow/settings/floorplan.tcl --settings d0/settings.tcl

# Continuous integration of D0's layout
check_d0_layout: d0_layout_checks early_d0 signoff_timing_d0 equivalence_routed_d0
	@echo "check_d0_layout: all steps passed"

check_d0: check_d0_function check_d0_layout

# The release run of D0: its layout and checks, then every sign-off check against A0's pin order and ports
signoff_d0: d0_rtl_synth d0_rtl_checks d0_gate_check test_d0_gate_check d0_survivor_checks d0_layout_checks equivalence_routed_d0 \
            $(D0_DIR)/a0_final.def
	signoff run signoff/cpm_rx_d0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_d0

# Pictures of D0's routed layout and of its units, placed beside the documents
d0_pictures: d0_gds
	$(D0_FLOW) unit_picture PICTURE_DIR=$(D0_DIR)/pictures UNIT_PICTURE=doc/d0_units.png
	cp $(D0_DIR)/flow/routed.png doc/d0_layout.png

# D0's clock tree cell by cell (scripts/clock_tree_levels.py)
.PHONY: d0_clock_tree_levels
d0_clock_tree_levels: d0_gds
	$(D0_FLOW) clock_tree_levels
