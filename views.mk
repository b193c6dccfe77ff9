# Hand-off views of each layout revision and their checks, included by the Makefile

# The views are written from a layout as it stands in the build folder. make does not rebuild the layout here, so a
# views target never starts the flow or an ECO: build the revision first (make gds, make a1 a1_gds, make b0_gds, make c0_gds,
# make d0_gds, make e0_gds).
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(BUILD)/kit/$(macro)_typ_1p20V_25C.lib)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ := $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEW_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIBS)
VIEW_KIT := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))
VIEW_LAYOUT_FILES = $(addprefix $(1),.def .v .spef _slow.spef _fast.spef .gds)
export VIEW_LIBS_slow VIEW_LIBS_typ VIEW_LIBS_fast

# Checks of the views
# Timing sessions run three at a time with two threads each, beside the one-thread LEF and GDS check.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEW_CHECK_THREADS := 2
VIEW_CHECK_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(VIEW_CHECK_THREADS)
CHECK_VIEWS_TIMING = python3 scripts/check_views.py --run "$(VIEW_CHECK_RUN)" --jobs 3
CHECK_VIEWS_LAYOUT = $(PYTHON_EXE) scripts/check_views_layout.py --layer-properties $(PLATFORM_DIR)/sg13g2.lyp \
                     --pins doc/integration.rst

# $(1) views folder, $(2) layout files without their extension, $(3) check folder, $(4) constraints by mode;
# expanded inside views_targets
define check_views_run
	@mkdir -p $(3)
	@start=$$$$(date +%s); \
	  $(CHECK_VIEWS_LAYOUT) --views $(1) $(VIEWS_PIN_SECTION_$(notdir $(1))) > $(3)/layout.log 2>&1 & layout=$$$$!; \
	  $(CHECK_VIEWS_TIMING) --views $(1) --layout $(2) --work $(3) $(addprefix --constraints ,$(4)) > $(3)/timing.log 2>&1; \
	  timing=$$$$?; \
	  wait $$$$layout; layout=$$$$?; \
	  cat $(3)/timing.log $(3)/layout.log; \
	  echo "check of $(1) against $(2): $$$$(( $$$$(date +%s) - start )) s"; \
	  test $$$$timing -eq 0 -a $$$$layout -eq 0
endef

# Layout of a revision: the hash of its files, rewritten only when they change
# $(1) views folder, $(2) layout files without their extension
define layout_stamp
$(1)/layout.sha256: FORCE
	@mkdir -p $(1)
	@for file in $(call VIEW_LAYOUT_FILES,$(2)); do \
	  test -f $$$$file || { echo "views: $$$$file is missing"; exit 1; }; done
	@sha256sum $(call VIEW_LAYOUT_FILES,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "layout changed: $$@"; fi
endef

# Constraints of a mode: $(1) mode, $(2) a revision's MODE=SDC pairs, else constraints/MODE.sdc
mode_constraints = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(2))),constraints/$(1).sdc)

# SDC view of one mode at one corner, written by a session with that corner alone, as sign-off times it
# $(1) mode, $(2) views folder, $(3) layout files without their extension, $(4) corner, $(5) the mode's constraints
define sdc_view
$(2)/$(DESIGN)_$(1)_$(4).sdc: flow/views_sdc.tcl $(5) $(VIEW_KIT) $(2)/layout.sha256
	VIEW_MODE=$(1) VIEW_CORNER=$(4) VIEW_SDC=$(5) VIEWS_DIR=$(2) VIEW_LAYOUT=$(3) \
	  VIEW_DEF_SHA256=$$$$(sha256sum $(3).def | cut -d ' ' -f 1) \
	  $(PNR_RUN) -log $(2)/sdc_$(1)_$(4).log flow/views_sdc.tcl > /dev/null 2>&1 || { tail -20 $(2)/sdc_$(1)_$(4).log; exit 1; }
	@grep "^sdc view:" $(2)/sdc_$(1)_$(4).log
endef

# Timing model of one corner, and at the slow corner the LEF abstract, each in a session of its own
# With several corners loaded, a timing model of the fast corner takes the slow corner's delays.
# $(1) corner, $(2) views folder, $(3) layout files without their extension
define corner_view
$(2)/$(DESIGN)_$(1).lib: flow/views.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(VIEW_LIBS_$(1)) $(2)/$(DESIGN)_func_$(1).sdc
	VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEWS_DIR=$(2) VIEW_LAYOUT=$(3) \
	  $(PNR_RUN) -log $(2)/$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
endef

# Targets of a revision: its views, and the check of them
# The check judges the views folder as it stands and makes nothing first.
# $(1) views target, $(2) views folder, $(3) layout files without their extension, $(4) constraints by mode
define views_targets
.PHONY: $(1) check_$(1)
$(1): $(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(mode)_$(corner).sdc))
	cp $(3).gds $(2)/$(DESIGN).gds
	cp $(3).v $(2)/$(DESIGN).v
	cp $(3)_slow.spef $(2)/$(DESIGN)_slow.spef
	cp $(3).spef $(2)/$(DESIGN)_typ.spef
	cp $(3)_fast.spef $(2)/$(DESIGN)_fast.spef
	@ls -l $(2)

check_$(1):
	$(call check_views_run,$(2),$(3),$(VIEWS_CHECK_DIR)/$(1),$(4))
endef

# A revision's views: target name, views folder, layout files without their extension, and MODE=SDC pairs where a
# mode's constraints are not constraints/MODE.sdc
revision_views = $(eval $(call layout_stamp,$(2),$(3))) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_view,$(mode),$(2),$(3),$(corner),$(call mode_constraints,$(mode),$(4)))))) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(corner),$(2),$(3)))) \
  $(eval $(call views_targets,$(1),$(2),$(3),$(4)))

VIEWS_DIR := $(BUILD)/views
A1_VIEWS_DIR := $(BUILD)/views_a1
$(call revision_views,views,$(VIEWS_DIR),$(FLOW_DIR)/final)
$(call revision_views,views_a1,$(A1_VIEWS_DIR),$(A1_LAYOUT_DIR)/final)
A2_VIEWS_DIR := $(BUILD)/views_a2
$(call revision_views,views_a2,$(A2_VIEWS_DIR),$(A2_LAYOUT_DIR)/final)

# B0's layout folder is spelled out, because b0/b0.mk, which names it, is included after this file.
B0_VIEWS_DIR := $(BUILD)/views_b0
$(call revision_views,views_b0,$(B0_VIEWS_DIR),$(BUILD)/b0/flow/final)

# C0's functional mode has constraints of its own, at 7.2 ns.
C0_VIEWS_DIR := $(BUILD)/views_c0
$(call revision_views,views_c0,$(C0_VIEWS_DIR),$(BUILD)/c0/flow/final,func=constraints/c0/func.sdc)

# D0 keeps C0's constraints, and its pins are in a section of the integration notes of their own.
D0_VIEWS_DIR := $(BUILD)/views_d0
VIEWS_PIN_SECTION_views_d0 := --revision "Revision D0"
$(call revision_views,views_d0,$(D0_VIEWS_DIR),$(BUILD)/d0/flow/final,func=constraints/c0/func.sdc)

# E0 keeps C0's constraints, and its pins are in a section of the integration notes of their own.
E0_VIEWS_DIR := $(BUILD)/views_e0
VIEWS_PIN_SECTION_views_e0 := --revision "Revision E0"
$(call revision_views,views_e0,$(E0_VIEWS_DIR),$(BUILD)/e0/flow/final,func=constraints/c0/func.sdc)

# Failing cases, each against A0's views and layout
# A0's SDC views read on A1's layout: the header names another DEF, and A1's tree gives clk another reference
# register, so the port slacks differ too.
# Constraints with the helper still in them, copied as views: the check names the helper, and the view sessions stop.
# A fast model written with the slow corner loaded as well takes the slow delays, which the flat timing shows.
# OpenROAD writes it, in about two minutes, since the layout tool writes the right delays once a corner is named and
# refuses to write a model without one.
# A LEF with one pin moved to Metal4 and a GDS with a TopMetal2 shape break the pin and layer rules.
# A views folder that does not exist fails before any session starts.
VIEWS_TEST_DIR = $(VIEWS_CHECK_DIR)/test
.PHONY: test_check_views
test_check_views:
	@mkdir -p $(VIEWS_TEST_DIR)/other_layout $(VIEWS_TEST_DIR)/helper $(VIEWS_TEST_DIR)/two_corners $(VIEWS_TEST_DIR)/moved_pin
	@if $(CHECK_VIEWS_TIMING) --parts sdc --views $(VIEWS_DIR) --layout $(A1_LAYOUT_DIR)/final --work $(VIEWS_TEST_DIR)/other_layout \
	  > $(VIEWS_TEST_DIR)/other_layout.log 2>&1; then echo "test_check_views: FAIL, A0's SDC views passed on A1's layout"; exit 1; fi
	@grep -E "^(mode|func|shift|FAIL|views:)" $(VIEWS_TEST_DIR)/other_layout.log | head -14
	@grep -q "^FAIL $(VIEWS_DIR)/$(DESIGN)_func_slow.sdc was written from another layout" $(VIEWS_TEST_DIR)/other_layout.log \
	  && grep -qE "^FAIL func (slow|typ|fast) (setup|hold) of " $(VIEWS_TEST_DIR)/other_layout.log \
	  || { echo "test_check_views: FAIL, the other layout was not named, or no slack differed"; exit 1; }
	python3 tests/views/copy_views.py --views $(VIEWS_DIR) --out $(VIEWS_TEST_DIR)/helper/views \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--replace $(DESIGN)_$(mode)_$(corner).sdc=constraints/$(mode).sdc))
	@if $(CHECK_VIEWS_TIMING) --parts sdc --views $(VIEWS_TEST_DIR)/helper/views --layout $(FLOW_DIR)/final \
	  --work $(VIEWS_TEST_DIR)/helper > $(VIEWS_TEST_DIR)/helper.log 2>&1; then \
	  echo "test_check_views: FAIL, SDC views that source the helper passed"; exit 1; fi
	@grep -E "^(FAIL|views:)" $(VIEWS_TEST_DIR)/helper.log | head -8
	@grep -q "^FAIL $(VIEWS_TEST_DIR)/helper/views/$(DESIGN)_func_slow.sdc contains 'source'" $(VIEWS_TEST_DIR)/helper.log \
	  || { echo "test_check_views: FAIL, the helper in the views was not named"; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$(FLOW_DIR)/final VIEW_OUT=$(VIEWS_TEST_DIR)/two_corners/$(DESIGN)_fast.lib \
	  openroad -exit -no_init -no_splash -threads 4 -log $(VIEWS_TEST_DIR)/two_corners/model.log tests/views/fast_model_two_corners.tcl \
	  > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_TEST_DIR)/two_corners/model.log; exit 1; }
	python3 tests/views/copy_views.py --views $(VIEWS_DIR) --out $(VIEWS_TEST_DIR)/two_corners/views \
	  --replace $(DESIGN)_fast.lib=$(VIEWS_TEST_DIR)/two_corners/$(DESIGN)_fast.lib
	@if $(CHECK_VIEWS_TIMING) --parts models --corners fast --views $(VIEWS_TEST_DIR)/two_corners/views --layout $(FLOW_DIR)/final \
	  --work $(VIEWS_TEST_DIR)/two_corners > $(VIEWS_TEST_DIR)/two_corners.log 2>&1; then \
	  echo "test_check_views: FAIL, the fast model with the slow delays passed"; exit 1; fi
	@grep -E "^(FAIL|corner|fast|views:)" $(VIEWS_TEST_DIR)/two_corners.log | head -12
	@grep -q "^FAIL fast clock-to-output max of dec_data\[0\]: " $(VIEWS_TEST_DIR)/two_corners.log \
	  || { echo "test_check_views: FAIL, the first output was not named"; exit 1; }
	$(PYTHON_EXE) tests/views/mutate_layout_views.py --views $(VIEWS_DIR) --out $(VIEWS_TEST_DIR)/moved_pin/views \
	  --layer-properties $(PLATFORM_DIR)/sg13g2.lyp --pin smp_valid --to-layer Metal4 --add-layer TopMetal2
	@if $(CHECK_VIEWS_LAYOUT) --views $(VIEWS_TEST_DIR)/moved_pin/views > $(VIEWS_TEST_DIR)/moved_pin.log 2>&1; then \
	  echo "test_check_views: FAIL, the moved pin and the TopMetal2 shape passed"; exit 1; fi
	@grep -E "^(FAIL|layout views:)" $(VIEWS_TEST_DIR)/moved_pin.log | head -8
	@grep -q "^FAIL LEF pin smp_valid is on Metal4" $(VIEWS_TEST_DIR)/moved_pin.log \
	  && grep -q "^FAIL GDS has .* on TopMetal2" $(VIEWS_TEST_DIR)/moved_pin.log \
	  || { echo "test_check_views: FAIL, the moved pin or the TopMetal2 shape was not named"; exit 1; }
	@rm -rf $(VIEWS_TEST_DIR)/missing
	@if $(CHECK_VIEWS_TIMING) --views $(VIEWS_TEST_DIR)/missing --layout $(FLOW_DIR)/final --work $(VIEWS_TEST_DIR)/missing_work \
	  > $(VIEWS_TEST_DIR)/missing.log 2>&1; then echo "test_check_views: FAIL, a missing views folder passed"; exit 1; fi
	@grep -m 2 -E "^FAIL" $(VIEWS_TEST_DIR)/missing.log
	@grep -q "^FAIL $(VIEWS_TEST_DIR)/missing/$(DESIGN)_func_slow.sdc does not exist" $(VIEWS_TEST_DIR)/missing.log \
	  || { echo "test_check_views: FAIL, the missing view was not named"; exit 1; }
	@echo "test_check_views: PASS, the other layout, the helper, the two-corner fast model, the moved pin, the TopMetal2 shape" \
	  "and the missing views are caught"

# Failing case of a revision's own pin section: C0's views read against D0's section of the integration notes
# must fail on the supply pins, which have 48 shapes in C0 and 38 in D0.
.PHONY: test_check_views_d0
test_check_views_d0:
	@mkdir -p $(VIEWS_TEST_DIR)
	@if $(CHECK_VIEWS_LAYOUT) --views $(C0_VIEWS_DIR) $(VIEWS_PIN_SECTION_views_d0) > $(VIEWS_TEST_DIR)/c0_as_d0.log 2>&1; then \
	  echo "test_check_views_d0: FAIL, C0's views passed D0's pin section"; exit 1; fi
	@grep -E "^(FAIL|layout views:)" $(VIEWS_TEST_DIR)/c0_as_d0.log | head -4
	@grep -q "^FAIL LEF supply pin VDD has 48 shapes on TopMetal1, not 38 on TopMetal1" $(VIEWS_TEST_DIR)/c0_as_d0.log \
	  || { echo "test_check_views_d0: FAIL, the supply pins were not named"; exit 1; }
	@echo "test_check_views_d0: PASS, C0's views fail D0's pin section"

# Failing case of E0's own pin section: D0's views read against E0's section of the integration notes must fail on
# the supply pins, which have 38 shapes each in D0, and 42 (VDD) and 46 (VSS) in E0.
.PHONY: test_check_views_e0
test_check_views_e0:
	@mkdir -p $(VIEWS_TEST_DIR)
	@if $(CHECK_VIEWS_LAYOUT) --views $(D0_VIEWS_DIR) $(VIEWS_PIN_SECTION_views_e0) > $(VIEWS_TEST_DIR)/d0_as_e0.log 2>&1; then \
	  echo "test_check_views_e0: FAIL, D0's views passed E0's pin section"; exit 1; fi
	@grep -E "^(FAIL|layout views:)" $(VIEWS_TEST_DIR)/d0_as_e0.log | head -4
	@grep -q "^FAIL LEF supply pin VDD has 38 shapes on TopMetal1, not 42 on TopMetal1" $(VIEWS_TEST_DIR)/d0_as_e0.log \
	  || { echo "test_check_views_e0: FAIL, the supply pins were not named"; exit 1; }
	@echo "test_check_views_e0: PASS, D0's views fail E0's pin section"

# Views of the revisions and their checks, for a release; the layouts must be built first
.PHONY: release_views
release_views: views views_a1 views_a2 views_b0 views_c0 views_d0 views_e0 check_views check_views_a1 check_views_a2 \
               check_views_b0 check_views_c0 check_views_d0 check_views_e0 \
               test_check_views test_check_views_d0 test_check_views_e0
