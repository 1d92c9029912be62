# CI: sign-off of the sources and bench, the flow through global placement, early sign-off and the floorplan check.
.PHONY: ci ci-signoff ci-early

ci: doc-check signoff-tools-selftest ci-signoff ci-flow ci-early check-floorplan check-floorplan-selftest
	@echo "ci: all steps passed"

ci-signoff:
	signoff run signoff/srio_exerciser.toml --only lock,design,bench,coverage,mutants

ci-early: ci-flow
	signoff run signoff/srio_exerciser.toml --early $(PLACED_ODB)
