# Pin checks of the lane clock gates and the SRAMs in Poppy, included by the Makefile

PINS_DIR = $(BUILD)/pins
PINS_TB_DIR = tb
PINS_RTL_DIR = rtl
PINS_PLUSARGS =
PINS_STAGE_VALID_CASE = yes
PINS_PERIOD = 8
PINS_TOP := cpm_rx_pins_tb
PINS_BENCH := tests/pins/cpm_rx_pins_tb.sv
PINS_RUNS := workload random stalls commits malformed iterations fullscale reset_core reset_reg reset_both regs phases
PINS_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(PINS_TB_DIR) $(PINS_TB_DIR)/cpm_rx_tb.sv $(PINS_BENCH)
PINS_RUN = poppy sim -nospecify --timescale 1ns/1ps --top $(PINS_TOP) --seed 1

# One bench run with the checkers bound: files list, run name, log
define pins_run
$(PINS_RUN) -f $(1) +test=$(2) $(PINS_PLUSARGS) +period_ns=$(PINS_PERIOD) > $(3) 2>&1; status=$$?; \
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
	$(call pins_bad_case,clock_gate,$(PINS_RTL_DIR)/clock_gate.sv,s/\.SCE  (test_enable)/.SCE  (~test_enable)/,workload,gated clock pulses while the lane is idle)
	$(call pins_bad_case,llr_clock,$(PINS_RTL_DIR)/sram_dp_512x16.sv,s/\.A_CLK       (clk)/.A_CLK       (~clk)/,workload,u_port_a_check rises at)
	$(if $(PINS_STAGE_VALID_CASE),$(call pins_bad_case,stage_valid,$(PINS_RTL_DIR)/outer_siso.sv,/^      stage_valid <= .0;/d,reset_core,is written at edge))
	@echo "test_pin_checks: PASS, every changed copy is caught"

# Start vector of A2's outer forward passes at the metric store ports, on A2's RTL and testbench
A2_START_DIR = $(A2_DIR)/start_check
A2_START_BENCH := tests/pins/cpm_rx_a2_start_tb.sv
A2_START_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(A2_DIR)/tb $(A2_DIR)/tb/cpm_rx_tb.sv $(A2_START_BENCH)
A2_START_RUN = poppy sim -nospecify --timescale 1ns/1ps --top cpm_rx_a2_start_tb --seed 1

# One run of the A2 bench with the checker bound: files list, log
define a2_start_run
$(A2_START_RUN) -f $(1) +test=a2 +cases=tests/cases/a2 +period_ns=8 > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || grep -qE '^(START|BENCH) FAIL' $(2) || ! grep -qx 'START PASS' $(2) || ! grep -qx 'BENCH PASS' $(2); then \
    echo "a2_start_check: FAIL (exit $$status)"; false; fi
endef

.PHONY: a2_start_check test_a2_start_check
a2_start_check: a2_rtl a2_tb
	@mkdir -p $(A2_START_DIR)
	@printf '%s\n' $(A2_RTL_FILES) $(A2_START_SOURCES) > $(A2_START_DIR)/files.f
	@$(call a2_start_run,$(A2_START_DIR)/files.f,$(A2_START_DIR)/a2.log) || { grep -E '^(START|BENCH) FAIL' $(A2_START_DIR)/a2.log | head -3; exit 1; }
	@grep '^START ' $(A2_START_DIR)/a2.log

# Failing case: an offset of 64, which the bench's words do not show, must fail the check.
test_a2_start_check: a2_tb
	@mkdir -p $(A2_START_DIR)/bad
	$(call a2_rtl_copy,$(A2_START_DIR)/bad)
	sed -i "s/START_OFFSET = 8'd32;/START_OFFSET = 8'd64;/" $(A2_START_DIR)/bad/rtl/outer_siso.sv
	@grep -q "START_OFFSET = 8'd64;" $(A2_START_DIR)/bad/rtl/outer_siso.sv || { echo "test_a2_start_check: the offset was not changed"; exit 1; }
	@printf '%s\n' $(patsubst $(A2_DIR)/rtl/%,$(A2_START_DIR)/bad/rtl/%,$(A2_RTL_FILES)) $(A2_START_SOURCES) > $(A2_START_DIR)/bad/files.f
	@if { $(call a2_start_run,$(A2_START_DIR)/bad/files.f,$(A2_START_DIR)/bad/a2.log); } > /dev/null; then \
	  echo "test_a2_start_check: FAIL, an offset of 64 passed"; exit 1; fi
	@grep -m 2 -E '^(START|BENCH) FAIL' $(A2_START_DIR)/bad/a2.log
	@grep -q 'writes start vector 0000000000000040, expected 0000000000000020' $(A2_START_DIR)/bad/a2.log \
	  || { echo "test_a2_start_check: FAIL, the offset of 64 was not named"; exit 1; }
	@grep -qx 'BENCH PASS' $(A2_START_DIR)/bad/a2.log \
	  && echo "test_a2_start_check: PASS, the offset of 64 is caught, and the bench alone passes it" \
	  || echo "test_a2_start_check: PASS, the offset of 64 is caught"
