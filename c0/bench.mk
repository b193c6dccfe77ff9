# Revision C0: testbench copy and bench runs, included by the Makefile

C0_BENCH_THREADS := 3

.PHONY: c0_tb c0_bench

# B0's testbench with C0's identity, built in C0's own folder
c0_tb:
	rm -rf $(C0_DIR)/tb
	mkdir -p $(C0_DIR)
	cp -r tb $(C0_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(C0_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(C0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(C0_DIR) < eco/a2/tb.patch
	cp eco/a2/tb/*.svh $(C0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(C0_DIR) < b0/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(C0_DIR) < c0/tb.patch

c0_bench: c0_tb
	python3 scripts/run_bench.py --design c0/design.json --build-dir $(C0_DIR)/bench --threads $(C0_BENCH_THREADS)
