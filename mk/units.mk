# ALL UNIT BENCHES
# RTL_DIR and UNITS_BUILD run the same benches on another copy of the sources, into another build folder.
RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)
UNIT_TESTS  := test-infra test-infra-selftest fifo-powerup fifo-powerup-selftest test-core test-checker test-link-rx test-link-tx test-pcs occ-sim

.PHONY: test-units
test-units:
	@status=0; \
	for target in $(UNIT_TESTS); do \
	  $(MAKE) --no-print-directory $$target || { echo "test-units: $$target failed"; status=1; }; \
	done; \
	exit $$status
