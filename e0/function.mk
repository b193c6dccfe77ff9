# Revision E0: function checks, included by the Makefile

.PHONY: function_e0 e0_rtl_checks

# Function of E0: lock, bench at 7.2 ns, coverage and mutants
function_e0: e0_tb
	signoff run signoff/cpm_rx_e0.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_e0

# As for C0, the pin checks' case of the outer SISO's unreset valid bits does not apply, since the outer gate
# holds them. E0 has C0's 21 gates, six in each lane and three outside.
e0_rtl_checks: e0_tb
	$(MAKE) --no-print-directory reset_xcheck test_reset_xcheck RTL_FILES="$(E0_RTL_FILES)" XCHECK_DIR=$(E0_DIR)/xcheck \
	  XCHECK_PLUSARGS="+id=43504d43 +period_ns=7.2"
	$(MAKE) --no-print-directory pin_checks test_pin_checks RTL_FILES="$(E0_RTL_FILES)" PINS_RTL_DIR=e0/rtl \
	  PINS_TB_DIR=$(E0_DIR)/tb PINS_DIR=$(E0_DIR)/pins PINS_PLUSARGS="+cases=tests/cases/a2 +gates=21" \
	  PINS_STAGE_VALID_CASE= PINS_PERIOD=7.2

# Function part of E0's continuous integration, as for C0
.PHONY: check_e0_function
check_e0_function: function_e0 e0_rtl_checks e0_gate_check test_e0_gate_check e0_survivor_checks
	@echo "check_e0_function: all steps passed"
