# Revision E0: C0 in a smaller outline at 72% starting utilization, its RTL in e0/rtl, built by the project's flow in
# build/e0

E0_DIR := $(BUILD)/e0
E0_THREADS := 4
# Settings of the layout; a recorded attempt may name its own, which source these (e0/attempts)
E0_SETTINGS ?= e0/settings.tcl
E0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("e0/design.json"))["files"]))')
E0_FLOW = $(MAKE) --no-print-directory THREADS=$(E0_THREADS) SYNTH_DIR=$(E0_DIR)/synth FLOW_DIR=$(E0_DIR)/flow \
          RTL_FILES="$(E0_RTL_FILES)" FLOW_SETTINGS=$(E0_SETTINGS) PIN_ORDER_DEF=$(E0_PIN_ORDER) \
          FUNC_SDC=constraints/c0/func.sdc LAYOUT_SDC=constraints/c0/layout.sdc \
          PNR_CTS_ARGS="$(C0_PNR_CTS_ARGS)" MACRO_SCHEDULE="$(E0_MACRO_SCHEDULE)" ECO_SETTINGS=e0/eco.tcl

# C0's window for the 512-word SRAMs' lead over their capture flops
E0_MACRO_SCHEDULE = $(C0_MACRO_SCHEDULE)

# E0's pins keep the edges and the order along each edge of A0's floorplan, in E0's own outline, as D0's do.
E0_PIN_ORDER := $(FLOW_DIR)/2_floorplan.def
E0_PIN_PREREQUISITE = $(if $(A0_PINS_READY),,$(E0_PIN_ORDER))

.PHONY: e0_synth e0_floorplan e0_place e0_cts e0_route e0_gds
e0_synth:
	$(E0_FLOW) synth

# E0's RTL synthesized as its layout's netlist was, for sign-off
.PHONY: e0_rtl_synth
e0_rtl_synth:
	$(E0_FLOW) rtl_synth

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
	@if $(E0_OUTLINE_CHECK) --settings e0/settings.tcl --settings tests/cases/floorplan_e0_wide.tcl --def $(E0_WIDE_DIR)/2_floorplan.def \
	  > $(E0_WIDE_DIR)/check.log; then echo "test_e0_outline_check: FAIL, a core 5% too wide passed"; exit 1; fi
	@grep "FAIL the outline is not derived from the netlist" $(E0_WIDE_DIR)/check.log
	@echo "test_e0_outline_check: PASS, a core 5% too wide is caught"

e0_layout_checks: e0_gds
	$(MAKE) --no-print-directory e0_outline_check test_e0_outline_check e0_lane_bands test_e0_lane_bands e0_edge_flops \
	  test_e0_edge_flops
	$(E0_CHECK) check_floorplan test_check_floorplan check_spares test_check_spares check_clocks test_check_clocks \
	  test_check_clock_schedule scan_shift test_scan_shift

# The spare check of E0 alone: every group within 60 um of the centroid of the flops that it serves, the groups at the
# recursions and decision registers in the holes that the placement keeps for them in their regions
.PHONY: e0_spare_check
e0_spare_check: e0_gds
	$(E0_CHECK) check_spares

early_e0: e0_place e0_rtl_synth
	signoff run signoff/cpm_rx_e0.toml --early $(E0_DIR)/flow/3_place.def --out $(BUILD)/signoff/early_e0

signoff_timing_e0: e0_gds e0_rtl_synth
	signoff run signoff/cpm_rx_e0.toml --only slack,electrical --out $(BUILD)/signoff/timing_e0

# Endpoints of E0's routed layout by class, as for C0
e0_timing_classes: e0_gds
	$(call timing_classes,$(E0_DIR)/flow/final,constraints/c0/func.sdc,func,$(E0_DIR)/flow/timing_classes_func.log)
	$(call timing_classes,$(E0_DIR)/flow/final,constraints/shift.sdc,shift,$(E0_DIR)/flow/timing_classes_shift.log)

# Timing table of E0 by class: the placed database with placement parasitics and ideal clocks, and the routed one,
# endpoints under 0.3 ns counted
E0_TABLE_DIR = $(E0_DIR)/table
.PHONY: e0_timing_table
e0_timing_table: e0_gds
	@mkdir -p $(E0_TABLE_DIR)
	CHECK_ODB=$(E0_DIR)/flow/3_place.odb TIMING_SDC=constraints/c0/func.sdc TIMING_MODE=func SLACK_LIMIT=0.3 TIMING_IDEAL_CLOCKS=1 \
	  $(PNR_TOOL) -exit -no_init -no_splash -threads $(E0_THREADS) -log $(E0_TABLE_DIR)/placed_func.log \
	  scripts/timing_classes.tcl > /dev/null 2>&1 || { tail -20 $(E0_TABLE_DIR)/placed_func.log; exit 1; }
	@grep -E "^(func|class)" $(E0_TABLE_DIR)/placed_func.log
	$(MAKE) --no-print-directory e0_timing_classes TABLE_SLACK=0.3

# Lane bands (specification, "Floorplan of E0"): each SISO's recursion and read-capture registers and each decision
# register in their own lane's band, every other named lane cell within 250 um of it, on the routed layout
E0_BAND_CHECK = python3 scripts/lane_bands.py --settings flow/settings/floorplan.tcl --settings e0/settings.tcl \
                --held "u_decision_reg.*" "u_inner.state_metric*" "u_outer.state_metric*" "*.read_data*" --reach 250
E0_CHECKS_DIR = $(E0_DIR)/checks
.PHONY: e0_lane_bands test_e0_lane_bands e0_edge_flops test_e0_edge_flops
e0_lane_bands: e0_gds
	$(E0_BAND_CHECK) --def $(E0_DIR)/flow/final.def

# Failing case: one of lane 2's decision register cells moved 40 um into lane 1's band, whose south edge is
# 11.34 + 608.58 um from the die's
test_e0_lane_bands: e0_gds
	@mkdir -p $(E0_CHECKS_DIR)
	python3 scripts/move_component.py --def $(E0_DIR)/flow/final.def --out $(E0_CHECKS_DIR)/band_moved.def \
	  --component 'gen_lane\[2\].u_lane.u_decision_reg.decisions\[0\]$$_DFFE_PP_' --y 659.92
	@if $(E0_BAND_CHECK) --def $(E0_CHECKS_DIR)/band_moved.def > $(E0_CHECKS_DIR)/band_moved.log; then \
	  echo "test_e0_lane_bands: FAIL, a decision register cell 40 um out of its band passed"; exit 1; fi
	@grep -m 1 "FAIL gen_lane\[2\].u_lane.u_decision_reg.decisions\[0\]" $(E0_CHECKS_DIR)/band_moved.log
	@echo "test_e0_lane_bands: PASS, a decision register cell out of its band is caught"

# Edge flops (specification, "Floorplan of E0"): every sample and decoded-output register within 100 um of its pin
E0_EDGE_CHECK = python3 scripts/edge_flops.py $(FLOW_LEFS) --ports "smp_*" "dec_*" --limit 100
e0_edge_flops: e0_gds
	$(E0_EDGE_CHECK) --def $(E0_DIR)/flow/final.def

# Failing case: the register of dec_data[0] moved 150 um west
test_e0_edge_flops: e0_gds
	@mkdir -p $(E0_CHECKS_DIR)
	python3 scripts/move_component.py --def $(E0_DIR)/flow/final.def --out $(E0_CHECKS_DIR)/edge_moved.def \
	  --component 'u_out.dec_data\[0\]$$_DFFE_PP0P_' --dx -150
	@if $(E0_EDGE_CHECK) --def $(E0_CHECKS_DIR)/edge_moved.def > $(E0_CHECKS_DIR)/edge_moved.log; then \
	  echo "test_e0_edge_flops: FAIL, an output register 150 um from its pin passed"; exit 1; fi
	@grep -m 1 "FAIL u_out.dec_data\[0\]" $(E0_CHECKS_DIR)/edge_moved.log
	@echo "test_e0_edge_flops: PASS, an output register far from its pin is caught"

# Continuous integration of E0's layout
# Routed equivalence of E0
# The 512-word SRAMs of E0 are clocked by copies of their lanes' clock gates (flow/macro_gates.tcl). With them, the
# project's direct proof of the routed netlist against the RTL (make equivalence_routed_e0) did not end within its
# budget of an hour: from some power-up a copy's latch differs from its original's, and after a reset no difference was
# found, but the search did not close (run r21); it is listed open. In its place the routed netlist is proved equal to
# the synthesized one by sign-off's equiv check, and the synthesized netlist equal to the RTL, every point proved, by
# equivalence_synth_e0.
.PHONY: equivalence_signoff_e0 equivalence_synth_e0
equivalence_signoff_e0: e0_gds e0_rtl_synth
	signoff run signoff/cpm_rx_e0.toml --only equiv --out $(BUILD)/signoff/equiv_e0

# E0's synthesized netlist against its RTL, every point proved
equivalence_synth_e0: e0_synth
	$(E0_FLOW) equivalence EQUIVALENCE_DIR=$(E0_DIR)/equivalence_synth

check_e0_layout: e0_layout_checks early_e0 signoff_timing_e0 equivalence_signoff_e0 equivalence_synth_e0
	@echo "check_e0_layout: all steps passed"

check_e0: check_e0_function check_e0_layout

# The release run of E0: its layout and checks, then every sign-off check against A0's pin order and ports
signoff_e0: e0_rtl_synth e0_rtl_checks e0_gate_check test_e0_gate_check e0_survivor_checks e0_layout_checks $(E0_DIR)/a0_final.def
	signoff run signoff/cpm_rx_e0.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cpm_rx_e0

# Pictures of E0's routed layout, of its units and of the congestion at global route of the clocked database (the
# open router's global route with the flow's layer adjustments), placed beside the documents
e0_pictures: e0_gds
	$(E0_FLOW) unit_picture PICTURE_DIR=$(E0_DIR)/pictures UNIT_PICTURE=doc/e0_units.png
	cp $(E0_DIR)/flow/routed.png doc/e0_layout.png
	PROBE_DEF=$(E0_DIR)/flow/4_cts.def PROBE_DIR=$(E0_DIR)/pictures QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) openroad -exit -no_init -no_splash -threads $(E0_THREADS) \
	  -log $(E0_DIR)/pictures/congestion.log flow/groute_pictures.tcl > /dev/null 2>&1 \
	  || { tail -20 $(E0_DIR)/pictures/congestion.log; exit 1; }
	cp $(E0_DIR)/pictures/congestion_map.png doc/e0_congestion.png

# Global-route probe of E0's placed database: congestion report, unit picture, congestion map and layer use at the
# mouths
.PHONY: e0_groute_probe
e0_groute_probe: $(E0_PIN_PREREQUISITE)
	$(E0_FLOW) place placement_views PROBE_DIR=$(E0_DIR)/probe

# The same probe of C0's placed database, for comparison at the same places
.PHONY: e0_c0_probe
e0_c0_probe: $(C0_PIN_REFERENCE)
	$(C0_FLOW) place placement_views PROBE_DIR=$(E0_DIR)/c0_probe

# E0's clock tree cell by cell, with C0's and D0's beside it (scripts/clock_tree_levels.py)
.PHONY: e0_clock_tree_levels
e0_clock_tree_levels: e0_gds
	$(E0_FLOW) clock_tree_levels
