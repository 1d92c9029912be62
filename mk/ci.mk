# CI: sign-off of the sources and bench, the unit benches on release 1.2's sources, the flow through global placement, early sign-off and the floorplan check.
.PHONY: ci ci-signoff ci-eco-signoff ci-early

ci: doc-check signoff-tools-selftest ci-signoff ci-eco-signoff eco-units ci-flow ci-early check-floorplan check-floorplan-selftest
	@echo "ci: all steps passed"

ci-signoff:
	signoff run signoff/srio_exerciser.toml --only lock,design,bench,coverage,mutants

# Release 1.2's patched sources against the top-level bench. The report goes beside the patched sources, so a
# full run of the same configuration keeps its own.
ci-eco-signoff: eco-rtl
	signoff run signoff/srio_exerciser_reset.toml --only lock,design,bench -j 4 --out $(BUILD)/eco/ci_signoff

ci-early: ci-flow
	signoff run signoff/srio_exerciser.toml --early $(PLACED_ODB)
