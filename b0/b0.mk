# Revision B0: full-layer power revision, its RTL in b0/rtl, built by the project's flow in build/b0

B0_DIR := $(BUILD)/b0
B0_THREADS := 4
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("b0/design.json"))["files"]))')
B0_FLOW = $(MAKE) --no-print-directory THREADS=$(B0_THREADS) SYNTH_DIR=$(B0_DIR)/synth FLOW_DIR=$(B0_DIR)/flow \
          RTL_FILES="$(B0_RTL_FILES)" FLOW_SETTINGS=b0/settings.tcl

.PHONY: b0_synth b0_place b0_cts b0_route b0_gds
b0_synth:
	$(B0_FLOW) synth

b0_place:
	$(B0_FLOW) place

b0_cts:
	$(B0_FLOW) cts

b0_route:
	$(B0_FLOW) route

b0_gds:
	$(B0_FLOW) gds

# A0's final DEF, which B0's pins, pin order, outline and ports must equal, copied once it changes
$(B0_DIR)/a0_final.def: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
