# Respin A2: testbench copy, cases, bench runs and the failing cases of the outer start offset

A2_FAULTS := $(basename $(notdir $(wildcard eco/a2/faults/*.patch)))
A2_BENCH_THREADS := 4

# Design file of a bench build on another RTL copy than eco/a2/design.json
# $(1) design file, $(2) RTL folder, $(3) plusargs of its one run
define a2_design
	python3 -c 'import json, sys; design = json.load(open("eco/a2/design.json")); \
	  design["files"] = [path.replace("$(A2_DIR)/rtl/", "$(2)/") for path in design["files"]]; \
	  design["bench"]["plusargs"] = [sys.argv[1]]; json.dump(design, open("$(1)", "w"), indent=2)' "$(3)"
endef

.PHONY: a2_tb a2_cases a2_bench test_a2_bench a2_bench_fault

# A1's testbench with the A2 run on top
a2_tb:
	rm -rf $(A2_DIR)/tb
	mkdir -p $(A2_DIR)
	cp -r tb $(A2_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(A2_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(A2_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(A2_DIR) < eco/a2/tb.patch
	cp eco/a2/tb/*.svh $(A2_DIR)/tb/

# Expected values of the A2 bench, committed
a2_cases:
	python3 -m model.generate_a2

a2_bench: a2_rtl a2_tb
	python3 scripts/run_bench.py --design eco/a2/design.json --build-dir $(A2_DIR)/bench --threads $(A2_BENCH_THREADS)

# Failing cases: each fault of eco/a2/faults on a copy of the A2 RTL must fail the run a2 at run time.
test_a2_bench: a2_tb
	@for fault in $(A2_FAULTS); do \
	  $(MAKE) --no-print-directory a2_bench_fault A2_FAULT=$$fault || exit 1; \
	done
	@echo "test_a2_bench: PASS, the a2 run fails on $(A2_FAULTS)"

A2_FAULT_DIR = $(A2_DIR)/fault_$(A2_FAULT)
a2_bench_fault:
	$(call a2_rtl_copy,$(A2_FAULT_DIR))
	patch -s -p1 --no-backup-if-mismatch -d $(A2_FAULT_DIR) < eco/a2/faults/$(A2_FAULT).patch
	$(call a2_design,$(A2_FAULT_DIR)/design.json,$(A2_FAULT_DIR)/rtl,+test=a2 +cases=tests/cases/a2)
	@python3 scripts/run_bench.py --design $(A2_FAULT_DIR)/design.json --build-dir $(A2_FAULT_DIR)/bench \
	  --threads $(A2_BENCH_THREADS) > $(A2_FAULT_DIR)/bench.log 2>&1; status=$$?; \
	  grep -m 3 'BENCH FAIL' $(A2_FAULT_DIR)/bench/logs/*.log; \
	  if [ $$status -eq 0 ]; then echo "test_a2_bench: FAIL, the a2 run passed with fault $(A2_FAULT)"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $(A2_FAULT_DIR)/bench/logs/*.log \
	    || { tail -5 $(A2_FAULT_DIR)/bench.log; echo "test_a2_bench: FAIL, fault $(A2_FAULT) broke the build, not the run"; exit 1; }
