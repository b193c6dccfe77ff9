# Clock gate activity of E0 in Poppy, on E0's RTL and testbench, included by the Makefile.
# A copy of C0's check of its own, with bounds equal to C0's while E0 keeps C0's turnaround.

E0_GATES_DIR = $(E0_DIR)/gates
E0_GATES_BENCH := tests/pins/cpm_rx_e0_gates_tb.sv
E0_GATES_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(E0_DIR)/tb +incdir+tests/pins $(E0_DIR)/tb/cpm_rx_tb.sv \
                   $(E0_GATES_BENCH)
E0_GATES_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("e0/design.json"))["clocks"] if c["port"] == "clk"][0])')
E0_GATES_JOBS := 3

# --build-threads 0 keeps each run on a single thread, so that three runs side by side use three.
E0_GATES_RUN = poppy sim --threads 1 --build-threads 0 -nospecify --timescale 1ns/1ps --top cpm_rx_e0_gates_tb --seed 1
E0_GATES_RUNS := workload random stalls commits malformed iterations fullscale regs reset_core reset_reg reset_both a2

# One run: files list, run name, log. The exit status lands beside the log.
define e0_gates_run
$(E0_GATES_RUN) -f $(1) +test=$(2) +cases=tests/cases/a2 +period_ns=$(E0_GATES_PERIOD) > $(3) 2>&1; echo $$? > $(3:.log=.status)
endef

# A run passes only with exit status 0 and both the bench and the gate check passing: log, status
e0_gates_passed = [ "$(2)" = 0 ] && ! grep -qE '^(GATES|BENCH) FAIL' $(1) && grep -qx 'GATES PASS' $(1) && grep -qx 'BENCH PASS' $(1)

.PHONY: e0_gate_check test_e0_gate_check

e0_gate_check: e0_tb
	@mkdir -p $(E0_GATES_DIR)
	@rm -f $(E0_GATES_DIR)/*.log $(E0_GATES_DIR)/*.status
	@printf '%s\n' $(E0_RTL_FILES) $(E0_GATES_SOURCES) > $(E0_GATES_DIR)/files.f
	@printf '%s\n' $(E0_GATES_RUNS) | xargs -P $(E0_GATES_JOBS) -I {} \
	  sh -c '$(call e0_gates_run,$(E0_GATES_DIR)/files.f,{},$(E0_GATES_DIR)/{}.log)'
	@failed=0; for run in $(E0_GATES_RUNS); do \
	  status=$$(cat $(E0_GATES_DIR)/$$run.status 2>/dev/null || echo none); \
	  if ! { $(call e0_gates_passed,$(E0_GATES_DIR)/$$run.log,$$status); }; then \
	    failed=1; echo "e0_gate_check: $$run FAIL (exit $$status)"; grep -E '^(GATES|BENCH) FAIL' $(E0_GATES_DIR)/$$run.log | head -3; \
	  fi; \
	done; \
	grep '^GATES ' $(E0_GATES_DIR)/workload.log; \
	if [ $$failed -ne 0 ]; then echo "e0_gate_check: FAIL"; exit 1; fi
	@echo "e0_gate_check: PASS, $(words $(E0_GATES_RUNS)) runs at $(E0_GATES_PERIOD) ns"

# Failing case: E0's RTL copied with one of C0's faults (c0/faults), which must fail the given run with a
# GATES FAIL line that names the gate and holds the given words. $(1) fault, $(2) run, $(3) gate,
# $(4) words, $(5) pass if the bench must still pass
define e0_gates_fault
	rm -rf $(E0_GATES_DIR)/$(1)
	mkdir -p $(E0_GATES_DIR)/$(1)
	cp -r e0/rtl $(E0_GATES_DIR)/$(1)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(E0_GATES_DIR)/$(1) < c0/faults/$(1).patch
	@printf '%s\n' $(patsubst e0/rtl/%,$(E0_GATES_DIR)/$(1)/rtl/%,$(E0_RTL_FILES)) $(E0_GATES_SOURCES) > $(E0_GATES_DIR)/$(1)/files.f
	@$(call e0_gates_run,$(E0_GATES_DIR)/$(1)/files.f,$(2),$(E0_GATES_DIR)/$(1)/$(2).log)
	@if $(call e0_gates_passed,$(E0_GATES_DIR)/$(1)/$(2).log,$$(cat $(E0_GATES_DIR)/$(1)/$(2).status)); then \
	  echo "test_e0_gate_check: FAIL, $(1) passed the $(2) run"; exit 1; fi
	@grep '^GATES FAIL at' $(E0_GATES_DIR)/$(1)/$(2).log | grep -F '$(3)' | grep -m 1 -F '$(4)' \
	  || { echo "test_e0_gate_check: FAIL, $(1) did not name $(3) with '$(4)'"; exit 1; }
	@grep -m 1 -E '^BENCH (PASS|FAIL)' $(E0_GATES_DIR)/$(1)/$(2).log
	@if [ "$(5)" = pass ]; then grep -qx 'BENCH PASS' $(E0_GATES_DIR)/$(1)/$(2).log \
	  || { echo "test_e0_gate_check: FAIL, $(1) fails the bench as well"; exit 1; }; fi
endef

# C0's five faults, applied to E0's RTL: lane 1's inner SISO gate held open, which only the gate check sees,
# lane 0's decision register gate held shut, lane 2's decision gate open while the core reset is held, lane 0's
# filter gate open in the cycle of each burst complete, and the settings gate open in register reads.
test_e0_gate_check: e0_tb
	$(call e0_gates_fault,gate_open,workload,gen_lane[1].u_lane.u_inner_gate,,pass)
	$(call e0_gates_fault,gate_closed,workload,gen_lane[0].u_lane.u_decision_gate,,)
	$(call e0_gates_fault,reset_open,reset_core,gen_lane[2].u_lane.u_decision_gate,in reset,pass)
	$(call e0_gates_fault,filter_late,workload,gen_lane[0].u_lane.u_filter_gate,after its loaded report,pass)
	$(call e0_gates_fault,settings_read,workload,u_cfg.u_settings_gate,read of,pass)
	@echo "test_e0_gate_check: PASS, C0's five faults are caught on E0's gates"
