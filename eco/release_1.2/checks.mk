# Release 1.2's checks of its ECO, as they ran in mk/ at the commit that the README names. Not included in the build.

# UNIT BENCHES OF RELEASE 1.2
# Every unit bench runs on the patched copy of the sources. The power-up bench of the FIFO runs only here,
# because release 1.1 leaves the FIFO read positions unknown until a clock edge.
ECO_UNITS_BUILD   = $(BUILD)/eco/units
ECO_FIFO_SOURCES  = tests/units/async_fifo_powerup_tb.sv $(ECO_SOURCE)/rtl/sync_2ff.sv $(ECO_SOURCE)/rtl/async_fifo.sv
ECO_FIFO_SELFTEST = $(ECO_UNITS_BUILD)/fifo_powerup_selftest

.PHONY: eco-units eco-fifo-powerup eco-fifo-powerup-selftest

eco-units: eco-rtl
	@status=0; \
	$(MAKE) --no-print-directory test-units RTL_DIR=$(ECO_SOURCE)/rtl UNITS_BUILD=$(ECO_UNITS_BUILD) || status=1; \
	$(MAKE) --no-print-directory eco-fifo-powerup || status=1; \
	$(MAKE) --no-print-directory eco-fifo-powerup-selftest || status=1; \
	exit $$status


# Release 1.2's patched sources against the top-level bench. The report goes beside the patched sources, so a
# full run of the same configuration keeps its own.
ci-eco-signoff: eco-rtl
	signoff run signoff/srio_exerciser_reset.toml --only lock,design,bench -j 4 --out $(BUILD)/eco/ci_signoff

# TRAFFIC STRAIGHT AFTER POWER-UP
# The script is loaded and started after the power-up reset alone, with no scan load, and the run names the first
# port seen unknown. The chain description is not read. On release 1.1's netlist this run must fail, because bit 0
# of the core-to-link FIFO's read pointer has no reset, so xprop-powerup-release11 passes only on that failure.
XPROP_RELEASE11_NETLIST ?= $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/r3_eco/6_final.v
XPROP_RELEASE11_BUILD    = $(XPROP_BUILD)/release11
XPROP_RELEASE11_LOG      = $(XPROP_RELEASE11_BUILD)/powerup/xprop_powerup.log

# Only a run that ends with its totals and a first unknown port counts, so a missing netlist, a failed compile or a
# run that stops early fails this target too.
.PHONY: xprop-powerup-release11
xprop-powerup-release11:
	@test -s $(XPROP_RELEASE11_NETLIST) || { echo "xprop-powerup-release11: netlist $(XPROP_RELEASE11_NETLIST) missing"; exit 1; }
	@mkdir -p $(XPROP_RELEASE11_BUILD)
	@rm -f $(XPROP_RELEASE11_LOG)
	@if $(MAKE) --no-print-directory xprop-powerup XPROP_NETLIST=$(XPROP_RELEASE11_NETLIST) \
	  XPROP_BUILD=$(XPROP_RELEASE11_BUILD) > $(XPROP_RELEASE11_BUILD)/make.log 2>&1; then \
	  echo "xprop-powerup-release11: the run passed on $(XPROP_RELEASE11_NETLIST), which must fail"; exit 1; \
	fi
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(XPROP_RELEASE11_LOG) 2>/dev/null \
	  && grep -q '^xprop: first unknown: ' $(XPROP_RELEASE11_LOG) \
	  || { tail -n 20 $(XPROP_RELEASE11_BUILD)/make.log; \
	       echo "xprop-powerup-release11: the run failed without its totals and a first unknown port"; exit 1; }
	@grep -E '^xprop: first unknown: |^[0-9]+ passed, [0-9]+ failed$$' $(XPROP_RELEASE11_LOG)
	@echo "xprop-powerup-release11: failed on release 1.1's netlist as it must"

# RESET ARCS OF THE ECO
# Recovery and removal at every reset pin that the ECO moved or added, by default those of the change list of
# OWN_RESULTS. The SDC holds the resets inactive in capture only, and times them against scan_clk in shift, so
# in capture each such pin must be constant instead.
RESET_ARC_MODES      := func shift capture
RESET_ARC_HELD_MODES := capture
RESET_ARC_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RESET_CHANGES        ?= $(OWN_RESULTS)/eco_changes.tcl
RESET_PINS           ?=

.PHONY: own-reset-arcs
own-reset-arcs:
	@failed=0; \
	$(foreach mode,$(RESET_ARC_MODES),$(foreach corner,$(RESET_ARC_CORNERS),\
	  { $(call own_openroad,reset_arcs.tcl,$(mode),$(corner),RESET_CHANGES=$(RESET_CHANGES) \
	    RESET_PINS='$(value RESET_PINS)' HELD_MODES="$(RESET_ARC_HELD_MODES)"); } || failed=1;)) \
	exit $$failed

# A reset synchronizer's own flop, whose reset pin has no removal check in func, and a register that is not there
RESET_ARC_SELFTEST_PINS := u_core_reset.u_release.q$$_DFF_PN0_/RESET_B u_c2l_fifo.no_such_register/RESET_B


# Release 1.2 is the functional ECO of release 1.1 (variant r3_reset, make eco-reset). Release 1.1's layouts,
# r3 and its routed repair r3_eco, are built first and must equal those of its release run. The hand-off views
# of release 1.2 are written next, since sign-off's rebuilt check compares them with the committed ones. The
# release bars apply, at a pinned core count. SIGNOFF_ARGS passes other options, such as --record.
SIGNOFF_ARGS ?= -j 8 --release

# After the views, sign-off, the chip-level trial and the own checks run side by side. The own checks read
# sign-off's extraction as make handoff wrote it, the same files that sign-off's run writes again.
signoff: signoff-tools
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory release11-check
	$(MAKE) --no-print-directory eco-reset
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=$(RESET_VARIANT)
	$(MAKE) --no-print-directory -k -j 4 --output-sync=recurse signoff-run chip-trial-checks own-checks own-sims \
	  FLOW_VARIANT=$(RESET_VARIANT) OWN_SPEF_DIR=$(BUILD)/handoff_extraction/$(RESET_VARIANT)/parasitics

signoff-run:
	signoff run signoff/srio_exerciser_reset.toml $(SIGNOFF_ARGS)

# RELEASE 1.1
# Its layouts as its release run built them, its views as committed with it, and its own configuration.
RELEASE11_COMMIT := 0aa5438
RELEASE11_DIR     = $(BUILD)/release_1.1

.PHONY: release11-check signoff-release11

release11-check:
	cd $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser && md5sum --check --strict $(ROOT)/eco/release_1.1.md5

signoff-release11: signoff-tools
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory release11-check
	rm -rf $(RELEASE11_DIR)/views && mkdir -p $(RELEASE11_DIR)/views
	for file in $$(git ls-tree --name-only $(RELEASE11_COMMIT) views/); do \
	  git show $(RELEASE11_COMMIT):$$file > $(RELEASE11_DIR)/$$file || exit 1; \
	done
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=$(RESET_BASE) HANDOFF_DIR=$(RELEASE11_DIR)/handoff
	signoff run signoff/srio_exerciser.toml -D variant=$(RESET_BASE) $(SIGNOFF_ARGS) --out $(RELEASE11_DIR)/signoff


# RACE SWEEP OF RELEASE 1.1's FIFO
eco-reset-race-release11:
	$(call race_sweep,rtl/async_fifo.sv,rtl/sync_2ff.sv,$(RACE_BUILD)/release11)
	@log=$(RACE_BUILD)/release11/sweep.log; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $$log && ! grep -q '^ERROR' $$log \
	  || { grep '^ERROR' $$log | head -n 20; echo "eco-reset-race-release11: FAIL"; exit 1; }
	@echo "eco-reset-race-release11: PASS"

