# SCAN CHAINS OF A ROUTED DATABASE
# The chains are traced in the database from each scan_out port back to its scan_in port and held against a
# chain description. By default the released layout is checked against the hand-off's description. Another
# layout is checked with make check-chains CHAINS_ODB=<database> CHAINS_FILE=<description>.
CHAINS_ODB     ?= $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(RELEASE_VARIANT)/6_final.odb
CHAINS_FILE    ?= $(HANDOFF_DIR)/srio_exerciser.scan_chains
CHAINS_OPENROAD = $(OPENROAD) -exit -no_splash -no_init -threads 1

.PHONY: check-chains check-chains-selftest

check-chains:
	@set -o pipefail; CHAINS_ODB=$(CHAINS_ODB) CHAINS_FILE=$(CHAINS_FILE) \
	  $(CHAINS_OPENROAD) scripts/check_chains.tcl 2>&1 | grep -v '^\[INFO'

# SELF-TEST
# Each case is planted in a copy of CHAINS_ODB or CHAINS_FILE by its script in tests/cases/check_chains, and the
# check must fail with the line below, naming the register that the script planted where it wrote one.
# - own_q: a register of the core-to-link FIFO's read position leaves its chain with its SCD tied to its own Q,
#   and the description leaves it out too, as in release 1.2.
# - swapped: the flops of chains 1 and 2 are exchanged in the description.
# - twice: the first flop of chain 0 is listed again at the end of chain 3.
# - missing: no description.
# The unchanged database and description must pass.
CHAINS_SELFTEST_DIR   ?= $(BUILD)/check_chains_selftest
CHAINS_SELFTEST_CASES := own_q swapped twice missing
CHAINS_EXPECT_own_q   := is in no chain, its SCD tied to its own Q
CHAINS_EXPECT_swapped := FAIL scan: chain 1 as traced is described as chain 2
CHAINS_EXPECT_twice   := is listed 2 times in the description, in chains 0 and 3
CHAINS_EXPECT_missing := srio_exerciser.scan_chains is missing

check-chains-selftest:
	@for file in $(CHAINS_ODB) $(CHAINS_FILE); do \
	  test -s $$file || { echo "check-chains-selftest: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(CHAINS_SELFTEST_DIR) && mkdir -p $(CHAINS_SELFTEST_DIR)
	@passed=0; failed=0; \
	check() { \
	  dir=$(CHAINS_SELFTEST_DIR)/$$1; odb=$$dir/6_final.odb; test -s $$odb || odb=$(CHAINS_ODB); \
	  CHAINS_ODB=$$odb CHAINS_FILE=$$2 $(CHAINS_OPENROAD) scripts/check_chains.tcl > $$dir/check.log 2>&1; \
	}; \
	mkdir -p $(CHAINS_SELFTEST_DIR)/good; \
	if check good $(CHAINS_FILE); then echo "selftest: good passed as it must"; passed=$$((passed + 1)); \
	else echo "selftest: good failed"; grep '^FAIL' $(CHAINS_SELFTEST_DIR)/good/check.log | head -5 | sed 's/^/  /'; \
	  failed=$$((failed + 1)); fi; \
	expect() { \
	  dir=$(CHAINS_SELFTEST_DIR)/$$1; mkdir -p $$dir; \
	  if [ -f tests/cases/check_chains/$$1.tcl ] && ! GOOD_ODB=$(CHAINS_ODB) GOOD_CHAINS=$(CHAINS_FILE) \
	    BAD_ODB=$$dir/6_final.odb BAD_CHAINS=$$dir/srio_exerciser.scan_chains PLANTED=$$dir/planted \
	    $(CHAINS_OPENROAD) tests/cases/check_chains/$$1.tcl > $$dir/plant.log 2>&1; then \
	    echo "selftest: $$1 could not be planted"; tail -3 $$dir/plant.log | sed 's/^/  /'; failed=$$((failed + 1)); return; \
	  fi; \
	  planted=$$(cat $$dir/planted 2> /dev/null); \
	  if check $$1 $$dir/srio_exerciser.scan_chains; then echo "selftest: $$1 passed"; failed=$$((failed + 1)); \
	  elif ! grep -F -- "$$planted" $$dir/check.log | grep -qF -- "$$2"; then \
	    echo "selftest: $$1 failed without '$$2'$${planted:+ on $$planted}"; grep '^FAIL' $$dir/check.log | head -5 | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  else echo "selftest: $$1 failed as it must"; grep -F -- "$$planted" $$dir/check.log | grep -F -- "$$2" | sed 's/^/  /'; \
	    passed=$$((passed + 1)); fi; \
	}; \
	$(foreach case,$(CHAINS_SELFTEST_CASES),expect $(case) '$(CHAINS_EXPECT_$(case))';) \
	echo "check-chains-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
