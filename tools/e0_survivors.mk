# Checks for the mutants that survive on E0's RTL, by proofs in eqcheck and checks at the pins in Poppy, included by
# the Makefile. E0's RTL is C0's, so the checks of C0's and D0's survivors are run on it, each with its failing case.

E0_SURVIVORS_DIR = $(E0_DIR)/survivors
E0_PROOF_DIR = $(E0_SURVIVORS_DIR)/proofs
E0_PROOF_THREADS := 3
E0_PROOF_PERIOD_PS := 7200

# Copy of one RTL file with one sed edit, which must change exactly one line: source, edit, copy
define e0_edited_copy
	@mkdir -p $(dir $(3))
	sed "$(2)" $(1) > $(3)
	@test "$$(diff $(1) $(3) | grep -c '^<')" = 1 || { echo "$(3): the edit must change exactly one line of $(1)"; exit 1; }
endef

# One proof: case folder, golden top, candidate top, golden files, candidate files, a line for the job.
# The exit status lands in the case folder.
define e0_proof_job
	rm -rf $(1)/inputs
	mkdir -p $(1)/inputs
	$(SYNTH_TOOL) ref --top $(2) --lib $(SLOW_LIB) -o $(1)/inputs/ref.v $(4) > $(1)/ref.log 2>&1
	$(SYNTH_TOOL) --top $(3) --lib $(SLOW_LIB) --lef $(TECH_LEF) --lef $(CELL_LEF) --period $(E0_PROOF_PERIOD_PS) \
	  --same-polarity --registers keep --threads $(E0_PROOF_THREADS) --stages $(1)/inputs/stages \
	  -o $(1)/inputs/net.v $(5) > $(1)/synth.log 2>&1
	{ sed -e 's|@GOLDEN_TOP@|$(2)|' -e 's|@TOP@|$(3)|' -e 's|@LIB@|$(abspath $(SLOW_LIB))|' \
	  -e 's|@THREADS@|$(E0_PROOF_THREADS)|' tools/d0_proof.yaml.in; echo '$(6)'; } > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@grep -m 1 -o 'Verdict: .*' $(1)/eqcheck.out | cut -c1-320
endef

# Only exit 0 proves. An answer of 2 (no answer) fails like a difference: case folder, target
define e0_proved
	@status=$$(cat $(1)/status); [ "$$status" = 0 ] \
	  || { grep -m 1 -o 'Found difference for PO: .*' $(1)/eqcheck.out; echo "$(2): FAIL, exit $$status"; exit 1; }
endef

# A failing case must end in a difference at the given output: case folder, output, target
define e0_differs
	@status=$$(cat $(1)/status); [ "$$status" = 1 ] \
	  || { echo "$(3): FAIL, exit $$status where a difference was due"; exit 1; }
	@grep -m 1 -F 'Found difference for PO: $(2)' $(1)/eqcheck.out \
	  || { echo "$(3): FAIL, the difference is not at $(2)"; exit 1; }
endef

# Inner SISO pass_done: stage_valid[7] taken as 1, the survivor of C0 as well
E0_PASS_DONE_DIR = $(E0_PROOF_DIR)/pass_done
E0_PASS_DONE_HARNESS := tests/survivors/inner_siso_tokens.sv
E0_PASS_DONE_TERM := s/(stage_valid\[7\] & stage_last\[7\] & ~stage_backward\[7\])
E0_PASS_DONE_EDIT := $(E0_PASS_DONE_TERM)/(1'b1 \& stage_last[7] \& ~stage_backward[7])/
E0_STUCK_LAST_EDIT := $(E0_PASS_DONE_TERM)/(stage_valid[7] \& 1'b1 \& ~stage_backward[7])/

# The harness gives the inner SISO tok_last only with tok_valid, as the lane does. The E0 access check below
# watches that rule in its runs.
define e0_pass_done_job
	$(call e0_edited_copy,e0/rtl/inner_siso.sv,$(2),$(E0_PASS_DONE_DIR)/$(1)/inner_siso.sv)
	$(call e0_proof_job,$(E0_PASS_DONE_DIR)/$(1),inner_siso_tokens,inner_siso_tokens,\
	  e0/rtl/inner_siso.sv $(E0_PASS_DONE_HARNESS),$(E0_PASS_DONE_DIR)/$(1)/inner_siso.sv $(E0_PASS_DONE_HARNESS),)
endef

.PHONY: e0_pass_done_proof test_e0_pass_done_proof

e0_pass_done_proof:
	rm -rf $(E0_PASS_DONE_DIR)/survivor
	$(call e0_pass_done_job,survivor,$(E0_PASS_DONE_EDIT))
	$(call e0_proved,$(E0_PASS_DONE_DIR)/survivor,e0_pass_done_proof)
	@echo "e0_pass_done_proof: PASS, stage_valid[7] taken as 1 in pass_done changes nothing while tok_last comes with tok_valid"

# Failing case: stage_last[7] taken as 1 makes pass_done pulse for every forward step.
test_e0_pass_done_proof:
	rm -rf $(E0_PASS_DONE_DIR)/stuck_last
	$(call e0_pass_done_job,stuck_last,$(E0_STUCK_LAST_EDIT))
	$(call e0_differs,$(E0_PASS_DONE_DIR)/stuck_last,pass_done,test_e0_pass_done_proof)
	@echo "test_e0_pass_done_proof: PASS, stage_last[7] taken as 1 is told apart"

# Permutation skip flag left out of its reset
# Two proofs cover the lane's two readers of tok_skip. Lane control, with the flag left out of its reset, is
# proved equal to E0's once tok_skip is taken with outer_valid, and the outer SISO is proved to read tok_skip
# only with tok_valid. Lane control's proof runs with the rule on pulses at clocks and clears off, because
# that rule wants a clear in the golden for the mutant's flag, which has none. Its record registers run on the
# record gate, which the harness holds as the lane does.
E0_SKIP_DIR = $(E0_PROOF_DIR)/skip
E0_SKIP_HARNESS := tests/survivors/lane_ctrl_skip.sv
E0_OUTER_HARNESS := tests/survivors/outer_siso_tokens.sv
E0_SKIP_RESET_EDIT := /^      skip <= 1'b0;/d
E0_SKIP_LOAD_EDIT := s/^      skip <= start_skip;/      skip <= skip;/
E0_OUTER_WRITE_EDIT := s/forward_write <= stage_valid\[3\] & ~stage_skip\[3\]/forward_write <= ~stage_skip[3]/
E0_SKIP_RULES := control_rule: off

# Lane control with one edit of perm_addr.sv: case, edit
define e0_skip_job
	$(call e0_edited_copy,e0/rtl/perm_addr.sv,$(2),$(E0_SKIP_DIR)/$(1)/perm_addr.sv)
	$(call e0_proof_job,$(E0_SKIP_DIR)/$(1),lane_ctrl_skip,lane_ctrl_skip,\
	  e0/rtl/clock_gate.sv e0/rtl/perm_addr.sv e0/rtl/lane_ctrl.sv $(E0_SKIP_HARNESS),\
	  e0/rtl/clock_gate.sv $(E0_SKIP_DIR)/$(1)/perm_addr.sv e0/rtl/lane_ctrl.sv $(E0_SKIP_HARNESS),$(E0_SKIP_RULES))
endef

# The outer SISO as it comes against the same with tok_skip taken with tok_valid: case, outer_siso.sv
define e0_outer_job
	$(call e0_proof_job,$(E0_SKIP_DIR)/$(1),outer_siso_ports,outer_siso_tokens,$(2) $(E0_OUTER_HARNESS),\
	  $(2) $(E0_OUTER_HARNESS),)
endef

.PHONY: e0_skip_proof test_e0_skip_proof

e0_skip_proof:
	rm -rf $(E0_SKIP_DIR)/survivor $(E0_SKIP_DIR)/outer
	$(call e0_skip_job,survivor,$(E0_SKIP_RESET_EDIT))
	$(call e0_proved,$(E0_SKIP_DIR)/survivor,e0_skip_proof)
	mkdir -p $(E0_SKIP_DIR)/outer
	$(call e0_outer_job,outer,e0/rtl/outer_siso.sv)
	$(call e0_proved,$(E0_SKIP_DIR)/outer,e0_skip_proof)
	@echo "e0_skip_proof: PASS, the skip flag left out of its reset changes nothing that outer_valid lets through, and the outer SISO reads tok_skip only with tok_valid"

# Failing cases: the skip flag not loaded at the start of an outer pass, so that the first step takes the
# previous flag, and the outer SISO's forward metric write without its valid bit, which lets skip bits
# outside tokens count
test_e0_skip_proof:
	rm -rf $(E0_SKIP_DIR)/no_load $(E0_SKIP_DIR)/unqualified
	$(call e0_skip_job,no_load,$(E0_SKIP_LOAD_EDIT))
	$(call e0_differs,$(E0_SKIP_DIR)/no_load,llr_io_read,test_e0_skip_proof)
	$(call e0_edited_copy,e0/rtl/outer_siso.sv,$(E0_OUTER_WRITE_EDIT),$(E0_SKIP_DIR)/unqualified/outer_siso.sv)
	$(call e0_outer_job,unqualified,$(E0_SKIP_DIR)/unqualified/outer_siso.sv)
	$(call e0_differs,$(E0_SKIP_DIR)/unqualified,metric_write,test_e0_skip_proof)
	@echo "test_e0_skip_proof: PASS, a skip flag not loaded and a skip bit read without its valid bit are told apart"

# Simulation checks share a copy of E0's testbench. Other runs rebuild $(E0_DIR)/tb, so the checks take a copy
# of their own. Remove the copy to take a new build.
E0_SURVIVORS_TB = $(E0_SURVIVORS_DIR)/tb
E0_SURVIVORS_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("e0/design.json"))["clocks"] if c["port"] == "clk"][0])')

$(E0_SURVIVORS_TB)/cpm_rx_tb.sv:
	test -f $(E0_DIR)/tb/cpm_rx_tb.sv || $(MAKE) --no-print-directory e0_tb
	rm -rf $(E0_SURVIVORS_TB)
	cp -r $(E0_DIR)/tb $(E0_SURVIVORS_TB)

# SRAM accesses against the passes and real tokens of lane control, and the inner SISO's token rule
E0_WRITES_DIR = $(E0_SURVIVORS_DIR)/writes
E0_WRITES_BENCH := tests/pins/cpm_rx_e0_writes_tb.sv
E0_WRITES_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(E0_SURVIVORS_TB) $(E0_SURVIVORS_TB)/cpm_rx_tb.sv \
                    $(E0_WRITES_BENCH)
E0_WRITES_RUNS := reset_core reset_both workload
E0_WRITES_RUN = poppy sim --threads 1 --build-threads 0 -nospecify --timescale 1ns/1ps --top cpm_rx_e0_writes_tb --seed 1

# One run: files list, run name, log. The exit status lands beside the log.
define e0_writes_run
$(E0_WRITES_RUN) -f $(1) +test=$(2) +cases=tests/cases/a2 +period_ns=$(E0_SURVIVORS_PERIOD) > $(3) 2>&1; echo $$? > $(3:.log=.status)
endef

# A run passes only with exit status 0 and both the bench and the access check passing: log, status file
e0_writes_passed = [ "$$(cat $(2))" = 0 ] && ! grep -qE '^(WRITES|BENCH) FAIL' $(1) && grep -qx 'WRITES PASS' $(1) \
                   && grep -qx 'BENCH PASS' $(1)

# E0's RTL with one file edited, as a files list for the access check: case folder, file, edit
define e0_writes_case
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp -r e0/rtl/. $(1)/rtl
	$(call e0_edited_copy,e0/rtl/$(2),$(3),$(1)/rtl/$(2))
	@printf '%s\n' $(patsubst e0/rtl/%,$(1)/rtl/%,$(E0_RTL_FILES)) $(E0_WRITES_SOURCES) > $(1)/files.f
endef

.PHONY: e0_write_check test_e0_write_check test_e0_token_check

e0_write_check: $(E0_SURVIVORS_TB)/cpm_rx_tb.sv
	@mkdir -p $(E0_WRITES_DIR)
	@printf '%s\n' $(E0_RTL_FILES) $(E0_WRITES_SOURCES) > $(E0_WRITES_DIR)/files.f
	@failed=0; for run in $(E0_WRITES_RUNS); do \
	  $(call e0_writes_run,$(E0_WRITES_DIR)/files.f,$$run,$(E0_WRITES_DIR)/$$run.log); \
	  if ! { $(call e0_writes_passed,$(E0_WRITES_DIR)/$$run.log,$(E0_WRITES_DIR)/$$run.status); }; then \
	    failed=1; echo "e0_write_check: $$run FAIL (exit $$(cat $(E0_WRITES_DIR)/$$run.status))"; \
	    grep -m 3 -E '^(WRITES|BENCH) FAIL' $(E0_WRITES_DIR)/$$run.log; \
	  fi; \
	done; \
	grep '^WRITES ' $(E0_WRITES_DIR)/$(firstword $(E0_WRITES_RUNS)).log; \
	if [ $$failed -ne 0 ]; then echo "e0_write_check: FAIL"; exit 1; fi
	@echo "e0_write_check: PASS, $(words $(E0_WRITES_RUNS)) runs at $(E0_SURVIVORS_PERIOD) ns"

# Failing case of the access check, as for C0: the outer SISO's stage_valid left out of its reset. The core
# reset run must fail with a metric store write that no real token asks for, and the bench must pass.
E0_STALE_DIR = $(E0_WRITES_DIR)/stale_valid

test_e0_write_check: $(E0_SURVIVORS_TB)/cpm_rx_tb.sv
	$(call e0_writes_case,$(E0_STALE_DIR),outer_siso.sv,/^      stage_valid <= '0;/d)
	@$(call e0_writes_run,$(E0_STALE_DIR)/files.f,reset_core,$(E0_STALE_DIR)/reset_core.log)
	@if $(call e0_writes_passed,$(E0_STALE_DIR)/reset_core.log,$(E0_STALE_DIR)/reset_core.status); then \
	  echo "test_e0_write_check: FAIL, the unreset valid bits passed reset_core"; exit 1; fi
	@grep -m 1 -E '^WRITES FAIL at .*u_metric makes a write at clk cycle [0-9]+ .* that no real token asks for' \
	  $(E0_STALE_DIR)/reset_core.log \
	  || { echo "test_e0_write_check: FAIL, no stale metric store write was named"; exit 1; }
	@grep -qx 'BENCH PASS' $(E0_STALE_DIR)/reset_core.log \
	  || { echo "test_e0_write_check: FAIL, the bench fails as well"; exit 1; }
	@echo "test_e0_write_check: PASS, the unreset valid bits are caught, and the bench alone passes them"

# Failing case of the token rule: lane control holds tok_last from the last step of a pass until the next
# pass starts, while the inner clock still runs for the pipeline to drain.
E0_HELD_LAST_DIR = $(E0_WRITES_DIR)/held_last
E0_HELD_LAST_EDIT := /end else if (token_active) begin/,/tok_index <= step_next;/ s/tok_last <= last_next;/tok_last <= tok_last | last_next;/

test_e0_token_check: $(E0_SURVIVORS_TB)/cpm_rx_tb.sv
	$(call e0_writes_case,$(E0_HELD_LAST_DIR),lane_ctrl.sv,$(E0_HELD_LAST_EDIT))
	@$(call e0_writes_run,$(E0_HELD_LAST_DIR)/files.f,workload,$(E0_HELD_LAST_DIR)/workload.log)
	@if $(call e0_writes_passed,$(E0_HELD_LAST_DIR)/workload.log,$(E0_HELD_LAST_DIR)/workload.status); then \
	  echo "test_e0_token_check: FAIL, a held tok_last passed the workload"; exit 1; fi
	@grep -m 1 -E '^WRITES FAIL at .*u_inner takes tok_last 1 with tok_valid 0' $(E0_HELD_LAST_DIR)/workload.log \
	  || { echo "test_e0_token_check: FAIL, the token rule was not named"; exit 1; }
	@grep -m 1 -E '^BENCH (PASS|FAIL)' $(E0_HELD_LAST_DIR)/workload.log
	@echo "test_e0_token_check: PASS, tok_last without tok_valid at the inner SISO is caught"

# LLR store write clock, checked at the macro's clock pins
# The pin checks' SRAM clock check catches every inverted port A clock. The survivor inverts the clock of one
# store alone, lane 0's u_llr_oi, which the failing case builds with D0's fault patch d0/faults/llr_oi_clock.patch
# (D0's lane.sv is C0's and E0's).
E0_CLOCK_DIR = $(E0_SURVIVORS_DIR)/llr_clock
E0_CLOCK_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(E0_SURVIVORS_TB) $(E0_SURVIVORS_TB)/cpm_rx_tb.sv \
                   $(PINS_BENCH)
E0_CLOCK_RUN = poppy sim --threads 1 --build-threads 0 -nospecify --timescale 1ns/1ps --top cpm_rx_pins_tb --seed 1

# The workload run with the pin checkers bound: files list, log. The exit status lands beside the log.
define e0_clock_run
$(E0_CLOCK_RUN) -f $(1) +test=workload +cases=tests/cases/a2 +gates=21 +period_ns=$(E0_SURVIVORS_PERIOD) > $(2) 2>&1; \
  echo $$? > $(2:.log=.status)
endef

e0_clock_passed = [ "$$(cat $(2))" = 0 ] && ! grep -qE '^(PINS|BENCH) FAIL' $(1) && grep -qx 'PINS PASS' $(1) \
                  && grep -qx 'BENCH PASS' $(1)

.PHONY: e0_llr_clock_check test_e0_llr_clock_check

e0_llr_clock_check: $(E0_SURVIVORS_TB)/cpm_rx_tb.sv
	@mkdir -p $(E0_CLOCK_DIR)
	@printf '%s\n' $(E0_RTL_FILES) $(E0_CLOCK_SOURCES) > $(E0_CLOCK_DIR)/files.f
	@$(call e0_clock_run,$(E0_CLOCK_DIR)/files.f,$(E0_CLOCK_DIR)/workload.log)
	@$(call e0_clock_passed,$(E0_CLOCK_DIR)/workload.log,$(E0_CLOCK_DIR)/workload.status) \
	  || { grep -m 3 -E '^(PINS|BENCH) FAIL' $(E0_CLOCK_DIR)/workload.log; echo "e0_llr_clock_check: FAIL"; exit 1; }
	@echo "e0_llr_clock_check: PASS, every macro clock pin rises with clk in the workload run"

test_e0_llr_clock_check: $(E0_SURVIVORS_TB)/cpm_rx_tb.sv
	rm -rf $(E0_CLOCK_DIR)/inverted
	mkdir -p $(E0_CLOCK_DIR)/inverted
	cp -r e0/rtl $(E0_CLOCK_DIR)/inverted/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(E0_CLOCK_DIR)/inverted < d0/faults/llr_oi_clock.patch
	@printf '%s\n' $(patsubst e0/rtl/%,$(E0_CLOCK_DIR)/inverted/rtl/%,$(E0_RTL_FILES)) $(E0_CLOCK_SOURCES) \
	  > $(E0_CLOCK_DIR)/inverted/files.f
	@$(call e0_clock_run,$(E0_CLOCK_DIR)/inverted/files.f,$(E0_CLOCK_DIR)/inverted/workload.log)
	@if $(call e0_clock_passed,$(E0_CLOCK_DIR)/inverted/workload.log,$(E0_CLOCK_DIR)/inverted/workload.status); then \
	  echo "test_e0_llr_clock_check: FAIL, the inverted write clock passed the workload"; exit 1; fi
	@grep -m 1 -F 'gen_lane[0].u_lane.u_llr_oi.u_macro.u_port_a_check rises at' $(E0_CLOCK_DIR)/inverted/workload.log \
	  || { echo "test_e0_llr_clock_check: FAIL, lane 0's u_llr_oi was not named"; exit 1; }
	@! grep -F 'rises at' $(E0_CLOCK_DIR)/inverted/workload.log | grep -qv 'gen_lane\[0\].u_lane.u_llr_oi.u_macro.u_port_a_check' \
	  || { echo "test_e0_llr_clock_check: FAIL, another clock pin was named"; exit 1; }
	@grep -qx 'BENCH PASS' $(E0_CLOCK_DIR)/inverted/workload.log \
	  || { echo "test_e0_llr_clock_check: FAIL, the bench fails as well"; exit 1; }
	@echo "test_e0_llr_clock_check: PASS, lane 0's u_llr_oi write clock inverted is caught, and the bench alone passes it"

# All of E0's survivors, each with its failing case
.PHONY: e0_survivor_checks
e0_survivor_checks: e0_tb
	rm -rf $(E0_SURVIVORS_TB)
	$(MAKE) --no-print-directory e0_pass_done_proof test_e0_pass_done_proof e0_skip_proof test_e0_skip_proof \
	  e0_write_check test_e0_write_check test_e0_token_check e0_llr_clock_check test_e0_llr_clock_check
