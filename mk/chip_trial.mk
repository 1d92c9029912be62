# CHIP-LEVEL TRIAL OF THE HAND-OFF VIEWS
# make chip-trial places the committed abstract in a chip top of its own with a register on every data pin and
# a PLL stand-in in the keep-out square, joins a chip power grid to its supply straps, routes it, checks its
# antennas, and times it on the committed models at every corner. It reads the hand-off netlist and functional
# SDC from HANDOFF_DIR, so make handoff FLOW_VARIANT=r4_eco must have run. CHIP_TRIAL_VIEWS names another folder
# with the abstract and the six models.
CHIP_TRIAL_DIR      := $(BUILD)/chip_trial
CHIP_TRIAL_SELFTEST := $(BUILD)/chip_trial_selftest
CHIP_TRIAL_THREADS  := 4
CHIP_TRIAL_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_TRIAL_TECH_LEF := $(CHIP_TRIAL_PLATFORM)/lef/sg13g2_tech.lef
CHIP_TRIAL_VIEWS    := views
CHIP_TRIAL_LEF      := $(CHIP_TRIAL_VIEWS)/srio_exerciser.lef
CHIP_TRIAL_MODELS    = $(foreach corner,$(HANDOFF_CORNERS),$(CHIP_TRIAL_VIEWS)/srio_exerciser_$(corner)_late.lib $(CHIP_TRIAL_VIEWS)/srio_exerciser_$(corner)_early.lib)
CHIP_TRIAL_FLOP     := sg13g2_dfrbp_1
CHIP_TRIAL_PLL_SIZE := 240
STA                 ?= sta

# The margin is 16 rows, also a whole number of both track pitches. The keep-out square and the mean clock
# arrival at the block's registers are those of the integration notes (sections "Outline and keep-out" and
# "Clocks"), in block coordinates and ns.
CHIP_TRIAL_MARGIN  := 60.48
CHIP_TRIAL_KEEPOUT := 1713.92 1520.24 2113.92 1920.24
MEAN_ARRIVAL_slow_1p08V_125C := clk_core=2.108 clk_link=1.909 clk_ring=0.870
MEAN_ARRIVAL_typ_1p20V_25C   := clk_core=1.349 clk_link=1.215 clk_ring=0.551
MEAN_ARRIVAL_fast_1p32V_m40C := clk_core=0.925 clk_link=0.825 clk_ring=0.371

# The chip registers' trees are built against the typical model, whose clock tree arcs tell the tree builder
# how late the block's own registers see the clock.
CHIP_TRIAL_CTS_CORNER := typ_1p20V_25C

.PHONY: chip-trial chip-trial-selftest chip-trial-drc

# $(1) work folder, $(2) abstract, $(3) timing models
define chip_trial_top
BLOCK_LEF=$(2) BLOCK_LIBS="$(3)" BLOCK_NETLIST=$(HANDOFF_DIR)/srio_exerciser.v \
  BLOCK_SDC=$(HANDOFF_DIR)/srio_exerciser_func_slow_1p08V_125C.sdc KEEPOUT_CLOCK=clk_core CROSSING_CLOCK=clk_ring \
  FLOP=$(CHIP_TRIAL_FLOP) PLL_SIZE=$(CHIP_TRIAL_PLL_SIZE) OUT_DIR=$(1) tclsh scripts/chip_trial_top.tcl
endef

# $(1) work folder, $(2) abstract, $(3) stage (layout, or checks on the database already in the folder), $(4) threads
define chip_trial_layout
STAGE=$(3) OUT_DIR=$(1) TECH_LEF=$(CHIP_TRIAL_TECH_LEF) CELL_LEF=$(HANDOFF_CELL_LEF) BLOCK_LEF=$(2) PLL_LEF=$(1)/pll_standin.lef \
  CELL_LIBS="$(word 1,$(LIBS_$(CHIP_TRIAL_CTS_CORNER)))" CTS_BLOCK_LIB=$(CHIP_TRIAL_VIEWS)/srio_exerciser_$(CHIP_TRIAL_CTS_CORNER)_late.lib \
  NETLIST=$(1)/chip_trial.v BLOCK_SDC=$(HANDOFF_DIR)/srio_exerciser_func_$(CHIP_TRIAL_CTS_CORNER).sdc \
  RC_TCL=$(CHIP_TRIAL_PLATFORM)/setRC.tcl RCX_RULES=$(CHIP_TRIAL_PLATFORM)/rcx_patterns.rules \
  MARGIN=$(CHIP_TRIAL_MARGIN) KEEPOUT="$(CHIP_TRIAL_KEEPOUT)" KEEPOUT_CLOCK=clk_core THREADS=$(or $(4),$(CHIP_TRIAL_THREADS)) \
  $(OPENROAD) -exit -no_splash -no_init -threads $(or $(4),$(CHIP_TRIAL_THREADS)) scripts/chip_trial.tcl
endef

# $(1) work folder, $(2) corner, $(3) late view, $(4) early view
define chip_trial_timing
STAGE=timing OUT_DIR=$(1) CORNER=$(2) CELL_LIBS="$(LIBS_$(2))" LATE_LIB=$(3) EARLY_LIB=$(4) \
  NETLIST=$(1)/chip_trial_routed.v SPEF=$(1)/chip_trial.spef PORT_MAP=$(1)/port_map.txt \
  MEAN_ARRIVAL="$(MEAN_ARRIVAL_$(2))" BLOCK_SDC=$(HANDOFF_DIR)/srio_exerciser_func_$(2).sdc \
  $(STA) -exit -no_splash -threads 1 scripts/chip_trial.tcl
endef

# Adds a log's summary to passed and failed, and counts a log without one as a failure.
define chip_trial_count
summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) 2>/dev/null | tail -1); \
if [ -z "$$summary" ]; then echo "FAIL $(notdir $(1)) has no summary"; failed=$$((failed + 1)); \
else set -- $$summary; passed=$$((passed + $$1)); failed=$$((failed + $$3)); fi
endef

chip-trial:
	@rm -rf $(CHIP_TRIAL_DIR) && mkdir -p $(CHIP_TRIAL_DIR)
	@start=$$(date +%s); \
	$(call chip_trial_top,$(CHIP_TRIAL_DIR),$(CHIP_TRIAL_LEF),$(CHIP_TRIAL_MODELS)) > $(CHIP_TRIAL_DIR)/top.log 2>&1 && \
	$(call chip_trial_layout,$(CHIP_TRIAL_DIR),$(CHIP_TRIAL_LEF),layout) > $(CHIP_TRIAL_DIR)/layout.log 2>&1; \
	layout_done=$$(date +%s); \
	if [ -s $(CHIP_TRIAL_DIR)/chip_trial.spef ]; then \
	  $(foreach corner,$(HANDOFF_CORNERS),( $(call chip_trial_timing,$(CHIP_TRIAL_DIR),$(corner),$(CHIP_TRIAL_VIEWS)/srio_exerciser_$(corner)_late.lib,$(CHIP_TRIAL_VIEWS)/srio_exerciser_$(corner)_early.lib) \
	    > $(CHIP_TRIAL_DIR)/timing_$(corner).log 2>&1 ) & ) wait; \
	fi; \
	passed=0; failed=0; \
	for log in top layout $(addprefix timing_,$(HANDOFF_CORNERS)); do \
	  grep -E '^(PASS|FAIL|NOTE|FIGURE|SLACK|ARRIVAL) ' $(CHIP_TRIAL_DIR)/$$log.log 2>/dev/null; \
	  $(call chip_trial_count,$(CHIP_TRIAL_DIR)/$$log.log); \
	done; \
	echo "chip-trial: layout $$((layout_done - start)) s, timing $$(($$(date +%s) - layout_done)) s"; \
	echo "chip-trial: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SELF-TEST
# Each bad input must fail on the check named with it: a renamed and a removed pin in the abstract, an abstract
# without its Metal5 obstruction (the whole layout is built on it), a wire planted across the block in the
# routed trial, a missing timing model, release 1.0's abstract (clock pins USE SIGNAL, and a plain rectangle
# that the PLL stand-in overlaps) and models (plain supply pins), and two edits of the routed trial's abstract:
# input pins of almost no gate area, and a supply strap that no chip stub reaches. The two layouts run side by
# side on CHIP_TRIAL_SELFTEST_THREADS threads each.
CHIP_TRIAL_RENAMED          := scan_en
CHIP_TRIAL_REMOVED          := phy_tx_data[3]
CHIP_TRIAL_RELEASE          := 6b80da0
CHIP_TRIAL_SELFTEST_THREADS := 3
CHIP_TRIAL_CASES            := renamed removed unobstructed planted missing release_models release_abstract thin_gates unjoined

chip-trial-selftest:
	@test -s $(CHIP_TRIAL_DIR)/chip_trial.odb || { echo "chip-trial-selftest: run make chip-trial first"; exit 1; }
	@rm -rf $(CHIP_TRIAL_SELFTEST) && mkdir -p $(addprefix $(CHIP_TRIAL_SELFTEST)/,$(CHIP_TRIAL_CASES))
	@cd $(CHIP_TRIAL_SELFTEST) && \
	sed -e 's/^  PIN $(CHIP_TRIAL_RENAMED)$$/  PIN $(CHIP_TRIAL_RENAMED)_renamed/' \
	    -e 's/^  END $(CHIP_TRIAL_RENAMED)$$/  END $(CHIP_TRIAL_RENAMED)_renamed/' $(ROOT)/$(CHIP_TRIAL_LEF) > renamed/srio_exerciser.lef && \
	awk -v pin='$(CHIP_TRIAL_REMOVED)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == pin {skip = 0}' \
	    $(ROOT)/$(CHIP_TRIAL_LEF) > removed/srio_exerciser.lef && \
	awk '/^  OBS/ {obstruction = 1} obstruction && /^    LAYER / {skip = ($$2 == "Metal5")} !skip {print}' \
	    $(ROOT)/$(CHIP_TRIAL_LEF) > unobstructed/srio_exerciser.lef && \
	git -C $(ROOT) show $(CHIP_TRIAL_RELEASE):views/srio_exerciser.lef > release_abstract/srio_exerciser.lef && \
	for model in $(notdir $(CHIP_TRIAL_MODELS)); do \
	  git -C $(ROOT) show $(CHIP_TRIAL_RELEASE):views/$$model > release_models/$$model || exit 1; \
	done
	@for case in renamed removed unobstructed release_abstract; do \
	  cmp -s $(CHIP_TRIAL_LEF) $(CHIP_TRIAL_SELFTEST)/$$case/srio_exerciser.lef && { echo "chip-trial-selftest: the $$case abstract is unchanged"; exit 1; }; \
	done; \
	for model in $(CHIP_TRIAL_MODELS); do \
	  cmp -s $$model $(CHIP_TRIAL_SELFTEST)/release_models/$$(basename $$model) && { echo "chip-trial-selftest: $$model is release $(CHIP_TRIAL_RELEASE)'s"; exit 1; }; \
	done; true
	@passed=0; failed=0; \
	expect() { \
	  if [ $$2 -eq 0 ]; then echo "selftest: $$1 passed"; failed=$$((failed + 1)); \
	  elif ! grep -q "$$3" $(CHIP_TRIAL_SELFTEST)/$$1/$$4.log; then echo "selftest: $$1 failed without '$$3'"; failed=$$((failed + 1)); \
	  else echo "selftest: $$1 failed as it must"; grep '^FAIL' $(CHIP_TRIAL_SELFTEST)/$$1/$$4.log | cut -c1-200 | sed 's/^/  /'; passed=$$((passed + 1)); fi; \
	}; \
	for case in renamed removed; do \
	  $(call chip_trial_top,$(CHIP_TRIAL_SELFTEST)/$$case,$(CHIP_TRIAL_SELFTEST)/$$case/srio_exerciser.lef,$(CHIP_TRIAL_MODELS)) \
	    > $(CHIP_TRIAL_SELFTEST)/$$case/top.log 2>&1; status=$$?; \
	  pin=$$([ $$case = renamed ] && echo '$(CHIP_TRIAL_RENAMED)' || echo '$(CHIP_TRIAL_REMOVED)'); \
	  expect $$case $$status "^FAIL port_list_netlist: .*$${pin%%[*}" top; \
	done; \
	$(call chip_trial_top,$(CHIP_TRIAL_SELFTEST)/release_models,$(CHIP_TRIAL_LEF),$(addprefix $(CHIP_TRIAL_SELFTEST)/release_models/,$(notdir $(CHIP_TRIAL_MODELS)))) \
	  > $(CHIP_TRIAL_SELFTEST)/release_models/top.log 2>&1; status=$$?; \
	expect release_models $$status '^FAIL supply_models: VDD is a plain pin' top; \
	for case in unobstructed release_abstract; do \
	  ( $(call chip_trial_top,$(CHIP_TRIAL_SELFTEST)/$$case,$(CHIP_TRIAL_SELFTEST)/$$case/srio_exerciser.lef,$(CHIP_TRIAL_MODELS)) \
	      > $(CHIP_TRIAL_SELFTEST)/$$case/top.log 2>&1; echo $$? > $(CHIP_TRIAL_SELFTEST)/$$case/top.status; \
	    test -s $(CHIP_TRIAL_SELFTEST)/$$case/chip_trial.v && \
	    $(call chip_trial_layout,$(CHIP_TRIAL_SELFTEST)/$$case,$(CHIP_TRIAL_SELFTEST)/$$case/srio_exerciser.lef,layout,$(CHIP_TRIAL_SELFTEST_THREADS)) \
	      > $(CHIP_TRIAL_SELFTEST)/$$case/layout.log 2>&1; echo $$? > $(CHIP_TRIAL_SELFTEST)/$$case/layout.status ) & \
	done; \
	GOOD_ODB=$(CHIP_TRIAL_DIR)/chip_trial.odb BAD_ODB=$(CHIP_TRIAL_SELFTEST)/planted/chip_trial.odb \
	  $(OPENROAD) -exit -no_splash -no_init tests/cases/chip_trial/over_block.tcl > $(CHIP_TRIAL_SELFTEST)/planted/plant.log 2>&1; \
	$(call chip_trial_layout,$(CHIP_TRIAL_SELFTEST)/planted,$(CHIP_TRIAL_LEF),checks) > $(CHIP_TRIAL_SELFTEST)/planted/layout.log 2>&1; status=$$?; \
	expect planted $$status '^FAIL no_wire_over_block: planted_over_block Metal5' layout; \
	GOOD_ODB=$(CHIP_TRIAL_DIR)/chip_trial.odb BAD_ODB=$(CHIP_TRIAL_SELFTEST)/unjoined/chip_trial.odb \
	  $(OPENROAD) -exit -no_splash -no_init tests/cases/chip_trial/unjoined_supply.tcl > $(CHIP_TRIAL_SELFTEST)/unjoined/plant.log 2>&1; \
	$(call chip_trial_layout,$(CHIP_TRIAL_SELFTEST)/unjoined,$(CHIP_TRIAL_LEF),checks) > $(CHIP_TRIAL_SELFTEST)/unjoined/layout.log 2>&1; status=$$?; \
	expect unjoined $$status '^FAIL power_grid: VDD TopMetal2 (100.48 1533.72 2134.40 1537.72) is not joined' layout; \
	GOOD_ODB=$(CHIP_TRIAL_DIR)/chip_trial.odb BAD_ODB=$(CHIP_TRIAL_SELFTEST)/thin_gates/chip_trial.odb \
	  $(OPENROAD) -exit -no_splash -no_init tests/cases/chip_trial/thin_gates.tcl > $(CHIP_TRIAL_SELFTEST)/thin_gates/plant.log 2>&1; \
	$(call chip_trial_layout,$(CHIP_TRIAL_SELFTEST)/thin_gates,$(CHIP_TRIAL_LEF),checks) > $(CHIP_TRIAL_SELFTEST)/thin_gates/layout.log 2>&1; status=$$?; \
	expect thin_gates $$status '^FAIL antennas: [0-9]* nets over the ratio, [1-9][0-9]* of them on block pins' layout; \
	cp $(CHIP_TRIAL_DIR)/chip_trial_routed.v $(CHIP_TRIAL_DIR)/chip_trial.spef $(CHIP_TRIAL_DIR)/port_map.txt $(CHIP_TRIAL_SELFTEST)/missing/; \
	$(call chip_trial_timing,$(CHIP_TRIAL_SELFTEST)/missing,slow_1p08V_125C,$(CHIP_TRIAL_VIEWS)/srio_exerciser_slow_1p08V_125C_late.lib,$(CHIP_TRIAL_SELFTEST)/missing/absent_early.lib) \
	  > $(CHIP_TRIAL_SELFTEST)/missing/timing.log 2>&1; status=$$?; \
	expect missing $$status '^FAIL .*absent_early.lib is missing' timing; \
	wait; \
	status() { cat $(CHIP_TRIAL_SELFTEST)/$$1.status 2>/dev/null || echo 0; }; \
	expect unobstructed $$(status unobstructed/layout) '^FAIL abstract_obstruction: Metal5 ' layout; \
	grep -q '^FAIL no_wire_over_block' $(CHIP_TRIAL_SELFTEST)/unobstructed/layout.log \
	  && echo "  the router also put a chip wire over the block" || echo "  no chip wire was routed over the block"; \
	expect release_abstract $$(status release_abstract/top) '^FAIL clock_pins: .* USE SIGNAL' top; \
	mkdir -p $(CHIP_TRIAL_SELFTEST)/release_outline && cp $(CHIP_TRIAL_SELFTEST)/release_abstract/layout.log $(CHIP_TRIAL_SELFTEST)/release_outline/; \
	expect release_outline $$(status release_abstract/layout) "^FAIL keepout_macro: .* overlaps the block's rectangle" layout; \
	echo "chip-trial-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# KIT DRC OF THE TRIAL TOP
# The routed trial is written to GDS with the block's own layout and the kit's cells in place of their
# abstracts, and the kit's main rules are run on it. The PLL stand-in has no layout. Density is left out, since
# neither the trial nor the block holds fill.
CHIP_TRIAL_BLOCK_GDS    = $(HANDOFF_DIR)/srio_exerciser.gds
CHIP_TRIAL_KIT_DRC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
CHIP_TRIAL_DRC_THREADS := 6

chip-trial-drc:
	@test -s $(CHIP_TRIAL_DIR)/chip_trial.def || { echo "chip-trial-drc: run make chip-trial first"; exit 1; }
	@rm -rf $(CHIP_TRIAL_DIR)/drc && mkdir -p $(CHIP_TRIAL_DIR)/drc
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/chip_trial_gds.py merge $(CHIP_TRIAL_PLATFORM)/sg13g2.map $(CHIP_TRIAL_DIR)/chip_trial.def \
	  $(CHIP_TRIAL_DIR)/chip_trial.gds "$(CHIP_TRIAL_TECH_LEF) $(HANDOFF_CELL_LEF) $(abspath $(CHIP_TRIAL_LEF)) $(CHIP_TRIAL_DIR)/pll_standin.lef" \
	  "$(CHIP_TRIAL_BLOCK_GDS) $(CHIP_TRIAL_PLATFORM)/gds/sg13g2_stdcell.gds" pll_standin > $(CHIP_TRIAL_DIR)/drc/merge.log 2>&1; status=$$?; \
	grep -E '^(gds|FAIL)' $(CHIP_TRIAL_DIR)/drc/merge.log; \
	[ $$status -eq 0 ] || echo "FAIL the trial's GDS was not written (drc/merge.log)"; \
	if [ $$status -eq 0 ]; then \
	  $(PYTHON_EXE) $(CHIP_TRIAL_KIT_DRC) --path=$(CHIP_TRIAL_DIR)/chip_trial.gds --topcell=chip_trial --run_dir=$(CHIP_TRIAL_DIR)/drc \
	    --mp=$(CHIP_TRIAL_DRC_THREADS) --no_density --disable_extra_rules > $(CHIP_TRIAL_DIR)/drc/run_drc.log 2>&1; \
	  $(PYTHON_EXE) scripts/chip_trial_gds.py summary $(CHIP_TRIAL_DIR)/drc; status=$$?; \
	fi; \
	echo "chip-trial-drc: $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$status -eq 0
