# Clock gate activity of D0 in Poppy, on D0's RTL and testbench, included by the Makefile

D0_GATES_DIR = $(D0_DIR)/gates
D0_GATES_BENCH := tests/pins/cpm_rx_d0_gates_tb.sv
D0_GATES_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(D0_DIR)/tb +incdir+tests/pins $(D0_DIR)/tb/cpm_rx_tb.sv \
                   $(D0_GATES_BENCH)
D0_GATES_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("d0/design.json"))["clocks"] if c["port"] == "clk"][0])')
D0_GATES_JOBS := 3

# --build-threads 0 keeps each run on a single thread, so that three runs side by side use three.
D0_GATES_RUN = poppy sim --threads 1 --build-threads 0 -nospecify --timescale 1ns/1ps --top cpm_rx_d0_gates_tb --seed 1
D0_GATES_RUNS := workload random stalls commits malformed iterations fullscale regs reset_core reset_reg reset_both a2

# One run: files list, run name, log. The exit status lands beside the log.
define d0_gates_run
$(D0_GATES_RUN) -f $(1) +test=$(2) +cases=tests/cases/a2 +period_ns=$(D0_GATES_PERIOD) > $(3) 2>&1; echo $$? > $(3:.log=.status)
endef

# A run passes only with exit status 0 and both the bench and the gate check passing: log, status
d0_gates_passed = [ "$(2)" = 0 ] && ! grep -qE '^(GATES|BENCH) FAIL' $(1) && grep -qx 'GATES PASS' $(1) && grep -qx 'BENCH PASS' $(1)

.PHONY: d0_gate_check test_d0_gate_check

d0_gate_check: d0_tb
	@mkdir -p $(D0_GATES_DIR)
	@rm -f $(D0_GATES_DIR)/*.log $(D0_GATES_DIR)/*.status
	@printf '%s\n' $(D0_RTL_FILES) $(D0_GATES_SOURCES) > $(D0_GATES_DIR)/files.f
	@printf '%s\n' $(D0_GATES_RUNS) | xargs -P $(D0_GATES_JOBS) -I {} \
	  sh -c '$(call d0_gates_run,$(D0_GATES_DIR)/files.f,{},$(D0_GATES_DIR)/{}.log)'
	@failed=0; for run in $(D0_GATES_RUNS); do \
	  status=$$(cat $(D0_GATES_DIR)/$$run.status 2>/dev/null || echo none); \
	  if ! { $(call d0_gates_passed,$(D0_GATES_DIR)/$$run.log,$$status); }; then \
	    failed=1; echo "d0_gate_check: $$run FAIL (exit $$status)"; grep -E '^(GATES|BENCH) FAIL' $(D0_GATES_DIR)/$$run.log | head -3; \
	  fi; \
	done; \
	grep '^GATES ' $(D0_GATES_DIR)/workload.log; \
	if [ $$failed -ne 0 ]; then echo "d0_gate_check: FAIL"; exit 1; fi
	@echo "d0_gate_check: PASS, $(words $(D0_GATES_RUNS)) runs at $(D0_GATES_PERIOD) ns"

# Failing case: D0's RTL copied with one fault of d0/faults, which must fail the given run with a
# GATES FAIL line that names the gate and holds the given words. $(1) fault, $(2) run, $(3) gate,
# $(4) words, $(5) pass if the bench must still pass
define d0_gates_fault
	rm -rf $(D0_GATES_DIR)/$(1)
	mkdir -p $(D0_GATES_DIR)/$(1)
	cp -r d0/rtl $(D0_GATES_DIR)/$(1)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(D0_GATES_DIR)/$(1) < d0/faults/$(1).patch
	@printf '%s\n' $(patsubst d0/rtl/%,$(D0_GATES_DIR)/$(1)/rtl/%,$(D0_RTL_FILES)) $(D0_GATES_SOURCES) > $(D0_GATES_DIR)/$(1)/files.f
	@$(call d0_gates_run,$(D0_GATES_DIR)/$(1)/files.f,$(2),$(D0_GATES_DIR)/$(1)/$(2).log)
	@if $(call d0_gates_passed,$(D0_GATES_DIR)/$(1)/$(2).log,$$(cat $(D0_GATES_DIR)/$(1)/$(2).status)); then \
	  echo "test_d0_gate_check: FAIL, $(1) passed the $(2) run"; exit 1; fi
	@grep '^GATES FAIL at' $(D0_GATES_DIR)/$(1)/$(2).log | grep -F '$(3)' | grep -m 1 -F '$(4)' \
	  || { echo "test_d0_gate_check: FAIL, $(1) did not name $(3) with '$(4)'"; exit 1; }
	@grep -m 1 -E '^BENCH (PASS|FAIL)' $(D0_GATES_DIR)/$(1)/$(2).log
	@if [ "$(5)" = pass ]; then grep -qx 'BENCH PASS' $(D0_GATES_DIR)/$(1)/$(2).log \
	  || { echo "test_d0_gate_check: FAIL, $(1) fails the bench as well"; exit 1; }; fi
endef

# C0's five faults on D0's gates. D0 has no lane 2, so its reset fault opens lane 1's decision gate
# while the core reset is held.
test_d0_gate_check: d0_tb
	$(call d0_gates_fault,gate_open,workload,gen_lane[1].u_lane.u_inner_gate,,pass)
	$(call d0_gates_fault,gate_closed,workload,gen_lane[0].u_lane.u_decision_gate,,)
	$(call d0_gates_fault,reset_open,reset_core,gen_lane[1].u_lane.u_decision_gate,in reset,pass)
	$(call d0_gates_fault,filter_late,workload,gen_lane[0].u_lane.u_filter_gate,after its loaded report,pass)
	$(call d0_gates_fault,settings_read,workload,u_cfg.u_settings_gate,read of,pass)
	@echo "test_d0_gate_check: PASS, C0's five faults are caught on D0's gates"
