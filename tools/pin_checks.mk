# Pin checks of the lane clock gates and the SRAMs in Poppy, included by the Makefile

PINS_DIR = $(BUILD)/pins
PINS_TOP := cpm_rx_pins_tb
PINS_BENCH := tests/pins/cpm_rx_pins_tb.sv
PINS_RUNS := workload random stalls commits malformed iterations fullscale reset_core reset_reg reset_both regs phases
PINS_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+tb tb/cpm_rx_tb.sv $(PINS_BENCH)
PINS_RUN = poppy sim -nospecify --timescale 1ns/1ps --top $(PINS_TOP) --seed 1

# One bench run with the checkers bound: files list, run name, log
define pins_run
$(PINS_RUN) -f $(1) +test=$(2) +period_ns=8 > $(3) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || grep -qE '^(PINS|BENCH) FAIL' $(3) || ! grep -qx 'PINS PASS' $(3) || ! grep -qx 'BENCH PASS' $(3); then \
    echo "pin_checks: $(2) FAIL (exit $$status)"; false; fi
endef

.PHONY: pin_checks test_pin_checks

pin_checks:
	@test -n "$(RTL_FILES)" || { echo "pin_checks: no RTL files"; exit 1; }
	@mkdir -p $(PINS_DIR)
	@printf '%s\n' $(RTL_FILES) $(PINS_SOURCES) > $(PINS_DIR)/files.f
	@failed=0; for run in $(PINS_RUNS); do \
	  $(call pins_run,$(PINS_DIR)/files.f,$$run,$(PINS_DIR)/$$run.log) || { failed=1; grep -E '^(PINS|BENCH) FAIL' $(PINS_DIR)/$$run.log | head -3; }; \
	done; \
	grep -h '^PINS .*stopped while idle' $(PINS_DIR)/workload.log; \
	if [ $$failed -ne 0 ]; then echo "pin_checks: FAIL"; exit 1; fi
	@echo "pin_checks: PASS, $(words $(PINS_RUNS)) runs"

# Failing case: one RTL file copied with one sed edit, which must fail the given run with
# the checker's own message
define pins_bad_case
	@sed '$(3)' $(2) > $(PINS_DIR)/bad/$(1).sv
	@! cmp -s $(2) $(PINS_DIR)/bad/$(1).sv || { echo "test_pin_checks: the edit of $(2) changed nothing"; exit 1; }
	@printf '%s\n' $(patsubst $(2),$(PINS_DIR)/bad/$(1).sv,$(RTL_FILES)) $(PINS_SOURCES) > $(PINS_DIR)/bad/$(1).f
	@if { $(call pins_run,$(PINS_DIR)/bad/$(1).f,$(4),$(PINS_DIR)/bad/$(1).log); } > /dev/null; then \
	  echo "test_pin_checks: FAIL, $(1) passed $(4)"; exit 1; fi
	@grep -m 1 -F '$(5)' $(PINS_DIR)/bad/$(1).log || { echo "test_pin_checks: FAIL, $(1) failed without the message"; exit 1; }
endef

# The lane clock gate's test enable inverted, an LLR store's write clock inverted, and the
# outer SISO's valid bits left out of its reset
test_pin_checks:
	@test -n "$(RTL_FILES)" || { echo "test_pin_checks: no RTL files"; exit 1; }
	@mkdir -p $(PINS_DIR)/bad
	$(call pins_bad_case,clock_gate,rtl/clock_gate.sv,s/\.SCE  (test_enable)/.SCE  (~test_enable)/,workload,gated clock pulses while the lane is idle)
	$(call pins_bad_case,llr_clock,rtl/sram_dp_512x16.sv,s/\.A_CLK       (clk)/.A_CLK       (~clk)/,workload,u_port_a_check rises at)
	$(call pins_bad_case,stage_valid,rtl/outer_siso.sv,/^      stage_valid <= .0;/d,reset_core,is written at edge)
	@echo "test_pin_checks: PASS, every changed copy is caught"
