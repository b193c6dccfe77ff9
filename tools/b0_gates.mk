# Clock gate activity of B0 in Poppy, on B0's RTL and testbench, included by the Makefile

B0_GATES_DIR = $(B0_DIR)/gates
B0_GATES_BENCH := tests/pins/cpm_rx_b0_gates_tb.sv
B0_GATES_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(B0_DIR)/tb +incdir+tests/pins $(B0_DIR)/tb/cpm_rx_tb.sv \
                   $(B0_GATES_BENCH)
B0_GATES_RUN = poppy sim --threads 1 -nospecify --timescale 1ns/1ps --top cpm_rx_b0_gates_tb --seed 1

# The runs without a core reset after power-up, which the check does not follow
B0_GATES_RUNS := workload random stalls commits malformed iterations fullscale regs

# One run with the probes bound: files list, run name, log
define b0_gates_run
$(B0_GATES_RUN) -f $(1) +test=$(2) +cases=tests/cases/a2 +period_ns=8 > $(3) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || grep -qE '^(GATES|BENCH) FAIL' $(3) || ! grep -qx 'GATES PASS' $(3) || ! grep -qx 'BENCH PASS' $(3); then \
    echo "b0_gate_check: $(2) FAIL (exit $$status)"; false; fi
endef

.PHONY: b0_gate_check test_b0_gate_check

b0_gate_check: b0_tb
	@mkdir -p $(B0_GATES_DIR)
	@printf '%s\n' $(B0_RTL_FILES) $(B0_GATES_SOURCES) > $(B0_GATES_DIR)/files.f
	@failed=0; for run in $(B0_GATES_RUNS); do \
	  $(call b0_gates_run,$(B0_GATES_DIR)/files.f,$$run,$(B0_GATES_DIR)/$$run.log) || { failed=1; grep -E '^(GATES|BENCH) FAIL' $(B0_GATES_DIR)/$$run.log | head -3; }; \
	done; \
	grep '^GATES ' $(B0_GATES_DIR)/workload.log; \
	if [ $$failed -ne 0 ]; then echo "b0_gate_check: FAIL"; exit 1; fi
	@echo "b0_gate_check: PASS, $(words $(B0_GATES_RUNS)) runs"

# Failing case: B0's RTL copied with one fault of b0/faults, which must fail the workload run with a
# message that names the gate. $(1) fault, $(2) gate, $(3) pass if the bench must still pass
define b0_gates_fault
	rm -rf $(B0_GATES_DIR)/$(1)
	mkdir -p $(B0_GATES_DIR)/$(1)
	cp -r b0/rtl $(B0_GATES_DIR)/$(1)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(B0_GATES_DIR)/$(1) < b0/faults/$(1).patch
	@printf '%s\n' $(patsubst b0/rtl/%,$(B0_GATES_DIR)/$(1)/rtl/%,$(B0_RTL_FILES)) $(B0_GATES_SOURCES) > $(B0_GATES_DIR)/$(1)/files.f
	@if { $(call b0_gates_run,$(B0_GATES_DIR)/$(1)/files.f,workload,$(B0_GATES_DIR)/$(1)/workload.log); } > /dev/null; then \
	  echo "test_b0_gate_check: FAIL, $(1) passed"; exit 1; fi
	@grep '^GATES FAIL at' $(B0_GATES_DIR)/$(1)/workload.log | grep -m 1 -F '$(2)' \
	  || { echo "test_b0_gate_check: FAIL, $(1) did not name $(2)"; exit 1; }
	@grep -m 1 -E '^BENCH (PASS|FAIL)' $(B0_GATES_DIR)/$(1)/workload.log
	@if [ "$(3)" = pass ]; then grep -qx 'BENCH PASS' $(B0_GATES_DIR)/$(1)/workload.log \
	  || { echo "test_b0_gate_check: FAIL, $(1) fails the bench as well"; exit 1; }; fi
endef

# Lane 1's inner SISO gate held open, which only the gate check sees, and lane 0's decision
# register gate held closed
test_b0_gate_check: b0_tb
	$(call b0_gates_fault,gate_open,gen_lane[1].u_lane.u_inner_gate,pass)
	$(call b0_gates_fault,gate_closed,gen_lane[0].u_lane.u_decision_gate,)
	@echo "test_b0_gate_check: PASS, the open inner gate and the closed decision gate are caught"
