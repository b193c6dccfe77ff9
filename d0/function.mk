# Revision D0: function checks, included by the Makefile

.PHONY: function_d0 d0_rtl_checks

# Function of D0: lock, bench at 7.2 ns, coverage and mutants
function_d0: d0_tb
	signoff run signoff/cpm_rx_d0.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_d0

# The pin checks' testbench counts seven macro clock pins and one metric store a lane for three lanes, so D0
# runs a copy of it set to two lanes.
D0_PINS_BENCH = $(D0_DIR)/pins_tb/cpm_rx_pins_tb.sv

$(D0_PINS_BENCH): tests/pins/cpm_rx_pins_tb.sv
	@mkdir -p $(@D)
	sed 's/^  localparam int LANES = 3;/  localparam int LANES = 2;/' $< > $@
	@grep -q '^  localparam int LANES = 2;' $@ || { rm -f $@; echo "$@: the lane count was not set"; exit 1; }

# As for C0, the pin checks' case of the outer SISO's unreset valid bits does not apply, since the outer gate
# holds them. D0 has fifteen gates, six in each lane and three outside.
d0_rtl_checks: d0_tb $(D0_PINS_BENCH)
	$(MAKE) --no-print-directory reset_xcheck test_reset_xcheck RTL_FILES="$(D0_RTL_FILES)" XCHECK_DIR=$(D0_DIR)/xcheck \
	  XCHECK_PLUSARGS="+id=43504d32 +period_ns=7.2"
	$(MAKE) --no-print-directory pin_checks test_pin_checks RTL_FILES="$(D0_RTL_FILES)" PINS_RTL_DIR=d0/rtl \
	  PINS_TB_DIR=$(D0_DIR)/tb PINS_BENCH=$(D0_PINS_BENCH) PINS_DIR=$(D0_DIR)/pins \
	  PINS_PLUSARGS="+cases=tests/cases/a2 +gates=15" PINS_STAGE_VALID_CASE= PINS_PERIOD=7.2

# Function part of D0's continuous integration, as for C0
.PHONY: check_d0_function
check_d0_function: function_d0 d0_rtl_checks d0_gate_check test_d0_gate_check d0_survivor_checks
	@echo "check_d0_function: all steps passed"
