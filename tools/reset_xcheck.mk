# Four-state reset check of the RTL in Poppy, included by the Makefile

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_TOP := cpm_rx_xcheck_tb
XCHECK_BENCH := tests/xcheck/cpm_rx_xcheck_tb.sv
XCHECK_SRAM_MODELS = $(foreach model,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                       RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v)
XCHECK_FILES = $(RTL_FILES) sim/kit_cells.sv $(XCHECK_SRAM_MODELS) $(XCHECK_BENCH)

# The SRAM models' timing checks are off, since the RTL runs without delays.
XCHECK_PLUSARGS =
XCHECK_RUN = poppy sim -nospecify --timescale 1ns/1ps --top $(XCHECK_TOP) --seed 1 $(XCHECK_PLUSARGS)

.PHONY: reset_xcheck test_reset_xcheck

reset_xcheck:
	@test -n "$(RTL_FILES)" || { echo "reset_xcheck: no RTL files"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@$(XCHECK_RUN) -f $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/reset_xcheck.log 2>&1 \
	  || { grep -v 'timing check' $(XCHECK_DIR)/reset_xcheck.log | tail -20; echo "reset_xcheck: FAIL"; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/reset_xcheck.log || { tail -20 $(XCHECK_DIR)/reset_xcheck.log; echo "reset_xcheck: no result"; exit 1; }
	@grep -E 'decoded words' $(XCHECK_DIR)/reset_xcheck.log
	@echo "reset_xcheck: PASS"

# Failing case: a reset synchronizer that never asserts leaves the control outputs X, which the check must report.
test_reset_xcheck:
	@test -n "$(RTL_FILES)" || { echo "test_reset_xcheck: no RTL files"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(patsubst %/reset_sync.sv,tests/xcheck/reset_sync_open.sv,$(XCHECK_FILES)) > $(XCHECK_DIR)/files_open_reset.f
	@grep -q reset_sync_open $(XCHECK_DIR)/files_open_reset.f || { echo "test_reset_xcheck: rtl/reset_sync.sv is not among the RTL files"; exit 1; }
	@if $(XCHECK_RUN) -f $(XCHECK_DIR)/files_open_reset.f > $(XCHECK_DIR)/reset_xcheck_open_reset.log 2>&1; then \
	  echo "test_reset_xcheck: FAIL, the check passed with an open reset synchronizer"; exit 1; fi
	@grep -E 'xcheck_tb.sv.* is [01xz]*[xz][01xz]* at' $(XCHECK_DIR)/reset_xcheck_open_reset.log | head -3
	@grep -qE 'xcheck_tb.sv.*smp_ready is x at' $(XCHECK_DIR)/reset_xcheck_open_reset.log \
	  || { echo "test_reset_xcheck: FAIL, the run failed without reporting an X"; exit 1; }
	@echo "test_reset_xcheck: PASS, an open reset synchronizer is caught"
