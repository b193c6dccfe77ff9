# C0's two surviving mutants, by a proof in eqcheck and a check at the SRAM pins in Poppy, included by the Makefile

C0_SURVIVORS_DIR = $(C0_DIR)/survivors

# Inner SISO pass_done: stage_valid[7] taken as 1
C0_PROOF_DIR = $(C0_SURVIVORS_DIR)/pass_done
C0_PROOF_HARNESS := tests/survivors/inner_siso_tokens.sv
C0_PROOF_THREADS := 3
C0_PROOF_PERIOD_PS := 7200
C0_PASS_DONE_TERM := s/(stage_valid\[7\] & stage_last\[7\] & ~stage_backward\[7\])
C0_SURVIVOR_EDIT := $(C0_PASS_DONE_TERM)/(1'b1 \& stage_last[7] \& ~stage_backward[7])/
C0_STUCK_LAST_EDIT := $(C0_PASS_DONE_TERM)/(stage_valid[7] \& 1'b1 \& ~stage_backward[7])/

# The harness gives the inner SISO tok_last only with tok_valid, as the lane does.
# With C0_PROOF_TOP=inner_siso the token inputs are free, and the checker shows tok_last without tok_valid.
C0_PROOF_TOP := inner_siso_tokens

# One proof of C0's inner SISO against a copy with one edit: case, sed edit. The exit status lands in the case folder.
define c0_pass_done_job
	rm -rf $(C0_PROOF_DIR)/$(1)
	mkdir -p $(C0_PROOF_DIR)/$(1)/inputs
	sed "$(2)" c0/rtl/inner_siso.sv > $(C0_PROOF_DIR)/$(1)/inner_siso.sv
	@test "$$(diff c0/rtl/inner_siso.sv $(C0_PROOF_DIR)/$(1)/inner_siso.sv | grep -c '^>')" = 1 \
	  || { echo "$(1): the edit must change exactly one line of inner_siso.sv"; exit 1; }
	$(SYNTH_TOOL) ref --top $(C0_PROOF_TOP) --lib $(SLOW_LIB) -o $(C0_PROOF_DIR)/$(1)/inputs/ref.v \
	  c0/rtl/inner_siso.sv $(C0_PROOF_HARNESS) > $(C0_PROOF_DIR)/$(1)/ref.log 2>&1
	$(SYNTH_TOOL) --top $(C0_PROOF_TOP) --lib $(SLOW_LIB) --lef $(TECH_LEF) --lef $(CELL_LEF) --period $(C0_PROOF_PERIOD_PS) \
	  --same-polarity --registers keep --threads $(C0_PROOF_THREADS) --stages $(C0_PROOF_DIR)/$(1)/inputs/stages \
	  -o $(C0_PROOF_DIR)/$(1)/inputs/net.v $(C0_PROOF_DIR)/$(1)/inner_siso.sv $(C0_PROOF_HARNESS) \
	  > $(C0_PROOF_DIR)/$(1)/synth.log 2>&1
	sed -e 's|@TOP@|$(C0_PROOF_TOP)|' -e 's|@LIB@|$(abspath $(SLOW_LIB))|' -e 's|@THREADS@|$(C0_PROOF_THREADS)|' \
	  tools/c0_pass_done.yaml.in > $(C0_PROOF_DIR)/$(1)/job.yaml
	cd $$(realpath $(C0_PROOF_DIR)/$(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@grep -m 1 -o 'Verdict: .*' $(C0_PROOF_DIR)/$(1)/eqcheck.out | cut -c1-240
endef

.PHONY: c0_pass_done_proof test_c0_pass_done_proof

# Only exit 0 proves. An answer of 2 (no answer) fails like a difference.
c0_pass_done_proof:
	$(call c0_pass_done_job,survivor,$(C0_SURVIVOR_EDIT))
	@status=$$(cat $(C0_PROOF_DIR)/survivor/status); [ "$$status" = 0 ] \
	  || { grep -m 1 -o 'Found difference for PO: .*' $(C0_PROOF_DIR)/survivor/eqcheck.out; \
	       echo "c0_pass_done_proof: FAIL, exit $$status"; exit 1; }
	@echo "c0_pass_done_proof: PASS, stage_valid[7] taken as 1 in pass_done changes nothing while tok_last comes with tok_valid"

# Failing case: stage_last[7] taken as 1 makes pass_done pulse for every forward step, which the same job must
# answer with a difference at pass_done.
test_c0_pass_done_proof:
	$(call c0_pass_done_job,stuck_last,$(C0_STUCK_LAST_EDIT))
	@status=$$(cat $(C0_PROOF_DIR)/stuck_last/status); [ "$$status" = 1 ] \
	  || { echo "test_c0_pass_done_proof: FAIL, exit $$status where a difference was due"; exit 1; }
	@grep -m 1 -F 'Found difference for PO: pass_done' $(C0_PROOF_DIR)/stuck_last/eqcheck.out \
	  || { echo "test_c0_pass_done_proof: FAIL, the difference is not at pass_done"; exit 1; }
	@echo "test_c0_pass_done_proof: PASS, stage_last[7] taken as 1 is told apart"

# Outer SISO valid bits: SRAM accesses against the passes and real tokens of lane control
C0_WRITES_DIR = $(C0_SURVIVORS_DIR)/writes
C0_WRITES_TB = $(C0_SURVIVORS_DIR)/tb
C0_WRITES_BENCH := tests/pins/cpm_rx_c0_writes_tb.sv
C0_WRITES_SOURCES = sim/kit_cells.sv $(XCHECK_SRAM_MODELS) +incdir+$(C0_WRITES_TB) $(C0_WRITES_TB)/cpm_rx_tb.sv \
                    $(C0_WRITES_BENCH)
C0_WRITES_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("c0/design.json"))["clocks"] if c["port"] == "clk"][0])')
C0_WRITES_RUNS := reset_core reset_both workload
C0_WRITES_RUN = poppy sim --threads 1 --build-threads 0 -nospecify --timescale 1ns/1ps --top cpm_rx_c0_writes_tb --seed 1

# One run: files list, run name, log. The exit status lands beside the log.
define c0_writes_run
$(C0_WRITES_RUN) -f $(1) +test=$(2) +cases=tests/cases/a2 +period_ns=$(C0_WRITES_PERIOD) > $(3) 2>&1; echo $$? > $(3:.log=.status)
endef

# A run passes only with exit status 0 and both the bench and the access check passing: log, status file
c0_writes_passed = [ "$$(cat $(2))" = 0 ] && ! grep -qE '^(WRITES|BENCH) FAIL' $(1) && grep -qx 'WRITES PASS' $(1) \
                   && grep -qx 'BENCH PASS' $(1)

# Other runs rebuild $(C0_DIR)/tb, so the check takes a copy of its own. Remove the copy to take a new build.
$(C0_WRITES_TB)/cpm_rx_tb.sv:
	test -f $(C0_DIR)/tb/cpm_rx_tb.sv || $(MAKE) --no-print-directory c0_tb
	rm -rf $(C0_WRITES_TB)
	cp -r $(C0_DIR)/tb $(C0_WRITES_TB)

.PHONY: c0_write_check test_c0_write_check

c0_write_check: $(C0_WRITES_TB)/cpm_rx_tb.sv
	@mkdir -p $(C0_WRITES_DIR)
	@printf '%s\n' $(C0_RTL_FILES) $(C0_WRITES_SOURCES) > $(C0_WRITES_DIR)/files.f
	@failed=0; for run in $(C0_WRITES_RUNS); do \
	  $(call c0_writes_run,$(C0_WRITES_DIR)/files.f,$$run,$(C0_WRITES_DIR)/$$run.log); \
	  if ! { $(call c0_writes_passed,$(C0_WRITES_DIR)/$$run.log,$(C0_WRITES_DIR)/$$run.status); }; then \
	    failed=1; echo "c0_write_check: $$run FAIL (exit $$(cat $(C0_WRITES_DIR)/$$run.status))"; \
	    grep -m 3 -E '^(WRITES|BENCH) FAIL' $(C0_WRITES_DIR)/$$run.log; \
	  fi; \
	done; \
	grep '^WRITES ' $(C0_WRITES_DIR)/$(firstword $(C0_WRITES_RUNS)).log; \
	if [ $$failed -ne 0 ]; then echo "c0_write_check: FAIL"; exit 1; fi
	@echo "c0_write_check: PASS, $(words $(C0_WRITES_RUNS)) runs at $(C0_WRITES_PERIOD) ns"

# Failing case: C0's RTL with the outer SISO's stage_valid left out of its reset, the survivor itself. The
# core reset run must fail with a metric store write that no real token asks for, and the bench must pass.
C0_STALE_DIR = $(C0_WRITES_DIR)/stale_valid

test_c0_write_check: $(C0_WRITES_TB)/cpm_rx_tb.sv
	rm -rf $(C0_STALE_DIR)
	mkdir -p $(C0_STALE_DIR)
	cp -r c0/rtl $(C0_STALE_DIR)/rtl
	sed -i "/^      stage_valid <= '0;/d" $(C0_STALE_DIR)/rtl/outer_siso.sv
	@test "$$(diff c0/rtl/outer_siso.sv $(C0_STALE_DIR)/rtl/outer_siso.sv | grep -c '^<')" = 1 \
	  || { echo "test_c0_write_check: the reset of stage_valid was not removed"; exit 1; }
	@printf '%s\n' $(patsubst c0/rtl/%,$(C0_STALE_DIR)/rtl/%,$(C0_RTL_FILES)) $(C0_WRITES_SOURCES) > $(C0_STALE_DIR)/files.f
	@$(call c0_writes_run,$(C0_STALE_DIR)/files.f,reset_core,$(C0_STALE_DIR)/reset_core.log)
	@if $(call c0_writes_passed,$(C0_STALE_DIR)/reset_core.log,$(C0_STALE_DIR)/reset_core.status); then \
	  echo "test_c0_write_check: FAIL, the unreset valid bits passed reset_core"; exit 1; fi
	@grep -m 1 -E '^WRITES FAIL at .*u_metric makes a write at clk cycle [0-9]+ .* that no real token asks for' \
	  $(C0_STALE_DIR)/reset_core.log \
	  || { echo "test_c0_write_check: FAIL, no stale metric store write was named"; exit 1; }
	@grep -qx 'BENCH PASS' $(C0_STALE_DIR)/reset_core.log \
	  || { echo "test_c0_write_check: FAIL, the bench fails as well"; exit 1; }
	@echo "test_c0_write_check: PASS, the unreset valid bits are caught, and the bench alone passes them"
