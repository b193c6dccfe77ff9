# Revision E0: C0 in a smaller outline at 72% starting utilization, its RTL in e0/rtl, built by the project's flow in
# build/e0

E0_DIR := $(BUILD)/e0
E0_THREADS := 4
E0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("e0/design.json"))["files"]))')
E0_FLOW = $(MAKE) --no-print-directory THREADS=$(E0_THREADS) SYNTH_DIR=$(E0_DIR)/synth FLOW_DIR=$(E0_DIR)/flow \
          RTL_FILES="$(E0_RTL_FILES)" FLOW_SETTINGS=e0/settings.tcl PIN_ORDER_DEF=$(E0_PIN_ORDER) \
          FUNC_SDC=constraints/c0/func.sdc LAYOUT_SDC=constraints/c0/layout.sdc \
          PNR_CTS_ARGS="$(C0_PNR_CTS_ARGS)" MACRO_SCHEDULE="$(E0_MACRO_SCHEDULE)"

# C0's window for the 512-word SRAMs' lead over their capture flops
E0_MACRO_SCHEDULE = $(C0_MACRO_SCHEDULE)

# E0's pins keep the edges and the order along each edge of A0's floorplan, in E0's own outline, as D0's do.
E0_PIN_ORDER := $(FLOW_DIR)/2_floorplan.def
E0_PIN_PREREQUISITE = $(if $(A0_PINS_READY),,$(E0_PIN_ORDER))

.PHONY: e0_synth e0_floorplan e0_place e0_cts e0_route e0_gds
e0_synth:
	$(E0_FLOW) synth

e0_floorplan: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) floorplan

e0_place: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) place

e0_cts: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) cts

e0_route: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) route

e0_gds: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) gds

# A0's final DEF, whose pin edges, pin order and ports E0 must keep
$(E0_DIR)/a0_final.def: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Project checks of E0's layout, as C0's, on E0's folders
E0_SPARE_OPTIONS = $(C0_SPARE_OPTIONS)
E0_CHECK = $(E0_FLOW) SPARE_OPTIONS="$(E0_SPARE_OPTIONS)" SCAN_DIR=$(E0_DIR)/scansim
E0_OUTLINE_CHECK = python3 scripts/check_floorplan.py --derived-outline --settings flow/settings/floorplan.tcl \
                   --settings flow/settings/place.tcl $(FLOW_LEFS)

.PHONY: e0_outline_check test_e0_outline_check e0_layout_checks early_e0 signoff_timing_e0 e0_timing_classes
.PHONY: check_e0_layout check_e0 signoff_e0 e0_pictures

# E0's outline against its netlist, on the floorplan's DEF
e0_outline_check: e0_floorplan
	$(E0_OUTLINE_CHECK) --settings e0/settings.tcl --def $(E0_DIR)/flow/2_floorplan.def

# Failing case: E0's floorplan built 5% wider than derived
E0_WIDE_DIR = $(E0_DIR)/floorplan_wide
test_e0_outline_check: e0_floorplan
	$(E0_FLOW) floorplan FLOW_DIR=$(E0_WIDE_DIR) FLOW_SETTINGS=tests/cases/floorplan_e0_wide.tcl
	@if $(E0_OUTLINE_CHECK) --settings tests/cases/floorplan_e0_wide.tcl --def $(E0_WIDE_DIR)/2_floorplan.def \
	  > $(E0_WIDE_DIR)/check.log; then echo "test_e0_outline_check: FAIL, a core 5% too wide passed"; exit 1; fi
	@grep "FAIL the outline is not derived from the netlist" $(E0_WIDE_DIR)/check.log
	@echo "test_e0_outline_check: PASS, a core 5% too wide is caught"

e0_layout_checks: e0_gds
	$(MAKE) --no-print-directory e0_outline_check test_e0_outline_check
	$(E0_CHECK) check_floorplan test_check_floorplan check_spares test_check_spares check_clocks test_check_clocks \
	  test_check_clock_schedule scan_shift test_scan_shift

early_e0: e0_place
	signoff run signoff/cpm_rx_e0.toml --early $(E0_DIR)/flow/3_place.def --out $(BUILD)/signoff/early_e0

signoff_timing_e0: e0_gds
	signoff run signoff/cpm_rx_e0.toml --only slack,electrical --out $(BUILD)/signoff/timing_e0

# Endpoints of E0's routed layout by class, as for C0
e0_timing_classes: e0_gds
	$(call timing_classes,$(E0_DIR)/flow/final,constraints/c0/func.sdc,func,$(E0_DIR)/flow/timing_classes_func.log)
	$(call timing_classes,$(E0_DIR)/flow/final,constraints/shift.sdc,shift,$(E0_DIR)/flow/timing_classes_shift.log)

# Timing table of E0 by class: the placed database with placement parasitics and ideal clocks, and the routed one,
# endpoints under 0.3 ns counted
E0_TABLE_DIR = $(E0_DIR)/table
.PHONY: e0_timing_table e0_lane_bands
e0_timing_table: e0_gds
	@mkdir -p $(E0_TABLE_DIR)
	CHECK_ODB=$(E0_DIR)/flow/3_place.odb TIMING_SDC=constraints/c0/func.sdc TIMING_MODE=func SLACK_LIMIT=0.3 TIMING_IDEAL_CLOCKS=1 \
	  $(PNR_TOOL) -exit -no_init -no_splash -threads $(E0_THREADS) -log $(E0_TABLE_DIR)/placed_func.log \
	  scripts/timing_classes.tcl > /dev/null 2>&1 || { tail -20 $(E0_TABLE_DIR)/placed_func.log; exit 1; }
	@grep -E "^(func|class)" $(E0_TABLE_DIR)/placed_func.log
	$(MAKE) --no-print-directory e0_timing_classes TABLE_SLACK=0.3

# Lane cells outside their own lane's band, by unit
e0_lane_bands: e0_place
	python3 scripts/lane_bands.py --def $(E0_DIR)/flow/3_place.def --settings flow/settings/floorplan.tcl --settings e0/settings.tcl

# Continuous integration of E0's layout
check_e0_layout: e0_layout_checks early_e0 signoff_timing_e0 equivalence_routed_e0
	@echo "check_e0_layout: all steps passed"

check_e0: check_e0_function check_e0_layout

# The release run of E0: its layout and checks, then every sign-off check against A0's pin order and ports
signoff_e0: e0_rtl_checks e0_gate_check test_e0_gate_check e0_survivor_checks e0_layout_checks equivalence_routed_e0 \
            $(E0_DIR)/a0_final.def
	signoff run signoff/cpm_rx_e0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_e0

# Pictures of E0's routed layout and of its units, placed beside the documents
e0_pictures: e0_gds
	$(E0_FLOW) unit_picture PICTURE_DIR=$(E0_DIR)/pictures UNIT_PICTURE=doc/e0_units.png
	cp $(E0_DIR)/flow/routed.png doc/e0_layout.png

# Global-route probe of E0's placed database: congestion report, unit picture, congestion map and layer use at the
# mouths
.PHONY: e0_groute_probe
e0_groute_probe: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) place placement_views PROBE_DIR=$(E0_DIR)/probe

# The same probe of C0's placed database, for comparison at the same places
.PHONY: e0_c0_probe
e0_c0_probe: $(C0_PIN_REFERENCE)
	$(C0_FLOW) place placement_views PROBE_DIR=$(E0_DIR)/c0_probe
