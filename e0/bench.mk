# Revision E0: testbench copy and bench runs, included by the Makefile

E0_BENCH_THREADS := 3

.PHONY: e0_tb e0_bench

# C0's testbench with E0's identity, built in E0's own folder
e0_tb:
	rm -rf $(E0_DIR)/tb
	mkdir -p $(E0_DIR)
	cp -r tb $(E0_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(E0_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(E0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(E0_DIR) < eco/a2/tb.patch
	cp eco/a2/tb/*.svh $(E0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(E0_DIR) < b0/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(E0_DIR) < c0/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(E0_DIR) < e0/tb.patch

e0_bench: e0_tb
	python3 scripts/run_bench.py --design e0/design.json --build-dir $(E0_DIR)/bench --threads $(E0_BENCH_THREADS)
