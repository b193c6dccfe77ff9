# Unit and SRAM activity of the workload run in Poppy, included by the Makefile

POWER_DIR = $(BUILD)/power
ACTIVITY_BENCH := tests/pins/activity_cpm_rx_tb.sv
ACTIVITY_RUN = poppy sim -nospecify --timescale 1ns/1ps --top activity_cpm_rx_tb --seed 1 --threads 1 --build-threads 3
ACTIVITY_PLUSARGS := +test=workload +cases=tests/cases/a2 +period_ns=8

# One workload run with the counters bound: RTL files, testbench folder, output folder
# The table goes to activity.rst beside the log, and the run fails unless the bench passes.
define activity_run
	@mkdir -p $(3)
	@printf '%s\n' $(1) sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(2) $(2)/cpm_rx_tb.sv $(ACTIVITY_BENCH) > $(3)/files.f
	@$(ACTIVITY_RUN) -f $(3)/files.f $(ACTIVITY_PLUSARGS) > $(3)/workload.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(3)/workload.log; then \
	    tail -20 $(3)/workload.log; echo "unit_activity: the workload run failed (exit $$status)"; exit 1; fi
	@sed -n 's/^ACTIVITY //p' $(3)/workload.log > $(3)/activity.rst
	@cat $(3)/activity.rst
endef

.PHONY: unit_activity unit_activity_b0

# A2's RTL and testbench, copied only where they are missing
unit_activity:
	@test -f $(A2_DIR)/rtl/cpm_rx.sv || $(MAKE) --no-print-directory a2_rtl
	@test -f $(A2_DIR)/tb/cpm_rx_tb.sv || $(MAKE) --no-print-directory a2_tb
	$(call activity_run,$(A2_RTL_FILES),$(A2_DIR)/tb,$(POWER_DIR)/activity_a2)

# B0's RTL on B0's testbench, or on another given as ACTIVITY_B0_TB
ACTIVITY_B0_TB ?= $(B0_DIR)/tb
unit_activity_b0:
	@test -f $(ACTIVITY_B0_TB)/cpm_rx_tb.sv || { echo "unit_activity_b0: no testbench in $(ACTIVITY_B0_TB)"; exit 1; }
	$(call activity_run,$(B0_RTL_FILES),$(ACTIVITY_B0_TB),$(POWER_DIR)/activity_b0)
