# Revision D0: testbench copy and bench runs, included by the Makefile

D0_BENCH_THREADS := 3

.PHONY: d0_tb d0_bench

# C0's testbench with two lanes and D0's identity, built in D0's own folder
d0_tb:
	rm -rf $(D0_DIR)/tb
	mkdir -p $(D0_DIR)
	cp -r tb $(D0_DIR)/tb
	patch -s -p1 --no-backup-if-mismatch -d $(D0_DIR) < eco/a1/tb.patch
	cp eco/a1/tb/*.svh $(D0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(D0_DIR) < eco/a2/tb.patch
	cp eco/a2/tb/*.svh $(D0_DIR)/tb/
	patch -s -p1 --no-backup-if-mismatch -d $(D0_DIR) < b0/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(D0_DIR) < c0/tb.patch
	patch -s -p1 --no-backup-if-mismatch -d $(D0_DIR) < d0/tb.patch

d0_bench: d0_tb
	python3 scripts/run_bench.py --design d0/design.json --build-dir $(D0_DIR)/bench --threads $(D0_BENCH_THREADS)
