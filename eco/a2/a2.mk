# Respin A2: the outer start offset as a patch on A1's patched copy of the frozen RTL, included by the Makefile

A2_DIR := $(BUILD)/a2

# Copy of A1's RTL in $(1)/rtl with A2's patch on top, wired for A1's delivered start state
define a2_rtl_copy
	$(call a1_rtl_copy,$(1),$(A1_DELIVERED_STATE))
	patch -s -p1 --no-backup-if-mismatch -d $(1) < eco/a2/rtl.patch
endef

.PHONY: a2_rtl
a2_rtl:
	$(call a2_rtl_copy,$(A2_DIR))
	@echo "a2_rtl: $(A2_DIR)/rtl, A1 with the outer start offset"
