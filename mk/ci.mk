# CI: sign-off of the sources and bench, the unit benches, the flow through global placement, early sign-off, and the
# floorplan and chain checks.
.PHONY: ci ci-signoff ci-early ci-chains

ci: doc-check signoff-tools-selftest ci-signoff bench-timeout-selftest test-units ci-flow ci-early check-floorplan \
	check-floorplan-selftest ci-chains
	@echo "ci: all steps passed"

ci-signoff:
	signoff run signoff/srio_exerciser.toml --only lock,design,bench,coverage,mutants

ci-early: ci-flow
	signoff run signoff/srio_exerciser.toml --early $(PLACED_ODB)

# The stitched chains of the placement, and the chain check's self-test on them
ci-chains: ci-flow
	$(MAKE) --no-print-directory check-chains check-chains-selftest CHAINS_ODB=$(PLACED_ODB) CHAINS_FILE=$(SCAN_CHAINS)
