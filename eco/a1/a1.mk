# Respin A1: patched copies of the frozen RTL and testbench, its cases and bench runs, included by the Makefile

A1_DIR := $(BUILD)/a1
A1_DELIVERED_STATE := 0
A1_START_STATE ?= $(A1_DELIVERED_STATE)
A1_STATES := 0 1 2 3 4 5 6 7
# A state of another phase class than the delivered one, for the failing case
A1_WRONG_STATE := $(shell expr \( $(A1_DELIVERED_STATE) + 2 \) % 8)
A1_FAULTS := $(basename $(notdir $(wildcard eco/a1/faults/*.patch)))
A1_BENCH_THREADS := 4

# Copy of rtl/ with the respin patch in $(1)/rtl, wired for start state $(2)
define a1_rtl_copy
	@case "$(2)" in [0-7]) ;; *) echo "A1 start state $(2) is not 0 to 7"; exit 1 ;; esac
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(1) < eco/a1/rtl.patch
	sed -i 's/parameter int START_STATE = $(A1_DELIVERED_STATE)$$/parameter int START_STATE = $(2)/' $(1)/rtl/cpm_rx.sv
	@grep -q 'parameter int START_STATE = $(2)$$' $(1)/rtl/cpm_rx.sv || { echo "start state $(2) not set in $(1)/rtl/cpm_rx.sv"; exit 1; }
endef

# Design file of a bench build with other RTL or cases than eco/a1/design.json
# $(1) design file, $(2) RTL folder, $(3) plusargs of its one run
define a1_design
	python3 -c 'import json, sys; design = json.load(open("eco/a1/design.json")); \
	  design["files"] = [path.replace("$(A1_DIR)/rtl/", "$(2)/") for path in design["files"]]; \
	  design["bench"]["plusargs"] = [sys.argv[1]]; json.dump(design, open("$(1)", "w"), indent=2)' "$(3)"
endef

.PHONY: a1_rtl a1_tb a1_cases a1_bench a1_bench_states test_a1_bench

a1_rtl:
	$(call a1_rtl_copy,$(A1_DIR),$(A1_START_STATE))
	@echo "a1_rtl: $(A1_DIR)/rtl with start state $(A1_START_STATE)"

a1_tb:
	rm -rf $(A1_DIR)/tb
	mkdir -p $(A1_DIR)
	cp -r tb $(A1_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(A1_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(A1_DIR)/tb/

# Expected values of the A1 bench, committed for the delivered state
a1_cases:
	python3 -m model.generate_a1 --start-state $(A1_START_STATE)

a1_bench: a1_rtl a1_tb
	python3 scripts/run_bench.py --design eco/a1/design.json --build-dir $(A1_DIR)/bench --threads $(A1_BENCH_THREADS)

# The A1 run on a build for each start state, against the model's values for that state
a1_bench_states: a1_tb
	@for state in $(A1_STATES); do \
	  $(MAKE) --no-print-directory a1_bench_state A1_STATE=$$state || exit 1; \
	done
	@echo "a1_bench_states: the A1 run passes for start states $(A1_STATES)"

.PHONY: a1_bench_state
a1_bench_state:
	$(call a1_rtl_copy,$(A1_DIR)/state$(A1_STATE),$(A1_STATE))
	python3 -m model.generate_a1 --start-state $(A1_STATE) --out $(A1_DIR)/state$(A1_STATE)/cases --only a1_start a1_flags
	$(call a1_design,$(A1_DIR)/state$(A1_STATE)/design.json,$(A1_DIR)/state$(A1_STATE)/rtl,+test=a1 +cases=$(A1_DIR)/state$(A1_STATE)/cases)
	python3 scripts/run_bench.py --design $(A1_DIR)/state$(A1_STATE)/design.json --build-dir $(A1_DIR)/state$(A1_STATE)/bench \
	  --threads $(A1_BENCH_THREADS)

# Failing cases: each fault of eco/a1/faults on the delivered copy, and a copy wired for another phase class against
# the delivered state's values, must fail the A1 run.
test_a1_bench: a1_tb
	@for fault in $(A1_FAULTS) wrong_state; do \
	  $(MAKE) --no-print-directory a1_bench_fault A1_FAULT=$$fault || exit 1; \
	done
	@echo "test_a1_bench: PASS, the A1 run fails on $(A1_FAULTS) wrong_state"

.PHONY: a1_bench_fault
A1_FAULT_DIR = $(A1_DIR)/fault_$(A1_FAULT)
a1_bench_fault:
	$(call a1_rtl_copy,$(A1_FAULT_DIR),$(if $(filter wrong_state,$(A1_FAULT)),$(A1_WRONG_STATE),$(A1_DELIVERED_STATE)))
	$(if $(filter wrong_state,$(A1_FAULT)),,patch -s -p1 --no-backup-if-mismatch -d $(A1_FAULT_DIR) < eco/a1/faults/$(A1_FAULT).patch)
	$(call a1_design,$(A1_FAULT_DIR)/design.json,$(A1_FAULT_DIR)/rtl,+test=a1 +cases=tests/cases/a1)
	@python3 scripts/run_bench.py --design $(A1_FAULT_DIR)/design.json --build-dir $(A1_FAULT_DIR)/bench \
	  --threads $(A1_BENCH_THREADS) > $(A1_FAULT_DIR)/bench.log 2>&1; status=$$?; \
	  grep -m 3 'BENCH FAIL' $(A1_FAULT_DIR)/bench/logs/*.log; \
	  if [ $$status -eq 0 ]; then echo "test_a1_bench: FAIL, the A1 run passed with fault $(A1_FAULT)"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $(A1_FAULT_DIR)/bench/logs/*.log \
	    || { tail -5 $(A1_FAULT_DIR)/bench.log; echo "test_a1_bench: FAIL, fault $(A1_FAULT) broke the build, not the run"; exit 1; }
