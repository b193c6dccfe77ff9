# Revision B0: testbench copy and bench runs, included by the Makefile

B0_BENCH_THREADS := 3

.PHONY: b0_tb b0_bench

# A2's testbench with B0's identity
b0_tb:
	rm -rf $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r tb $(B0_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(B0_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(B0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(B0_DIR) < eco/a2/tb.patch
	cp eco/a2/tb/*.svh $(B0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(B0_DIR) < b0/tb.patch

b0_bench: b0_tb
	python3 scripts/run_bench.py --design b0/design.json --build-dir $(B0_DIR)/bench --threads $(B0_BENCH_THREADS)
