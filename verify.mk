# Scan shift check of the latest layout, included by the Makefile

SCAN_DEF = $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/3_place.def)
SCAN_DIR = $(BUILD)/scansim
SCAN_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
SCAN_SHIFT = python3 scripts/scan_shift.py --def $(SCAN_DEF) --work $(SCAN_DIR) --threads 4 $(SCAN_LEFS)
SCAN_BROKEN_CHAIN := 3

.PHONY: scan_shift test_scan_shift

scan_shift:
	@test -f $(SCAN_DEF) || { echo "scan_shift: no layout, $(SCAN_DEF) is missing"; exit 1; }
	$(SCAN_SHIFT)

# Failing case: two scan inputs of one chain swapped must fail the shift on that chain alone.
test_scan_shift:
	@test -f $(SCAN_DEF) || { echo "test_scan_shift: no layout, $(SCAN_DEF) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SHIFT) --break-chain $(SCAN_BROKEN_CHAIN) > $(SCAN_DIR)/broken_chain.log 2>&1; status=$$?; \
	  grep -E '^(chain $(SCAN_BROKEN_CHAIN)[: ]|mismatch|scan shift|FAULT)' $(SCAN_DIR)/broken_chain.log; \
	  if [ $$status -ne 1 ]; then echo "test_scan_shift: FAIL, exit code $$status where a chain fault (1) was expected"; exit 1; fi; \
	  grep -qx 'FAULT chains $(SCAN_BROKEN_CHAIN) do not shift' $(SCAN_DIR)/broken_chain.log \
	    || { echo "test_scan_shift: FAIL, the fault was not found on chain $(SCAN_BROKEN_CHAIN) alone"; exit 1; }
	@echo "test_scan_shift: PASS, the broken chain $(SCAN_BROKEN_CHAIN) is caught"
