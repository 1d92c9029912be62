# PROJECT CHECKS BEYOND SIGN-OFF

OWN_BUILD     := $(BUILD)/own_checks
OWN_THREADS   := 2
OWN_RESULTS   ?= $(FLOW_RESULTS)
OWN_ODB       ?= $(OWN_RESULTS)/6_final.odb
OWN_GDS       ?= $(OWN_RESULTS)/6_final.gds
OWN_FLOORPLAN ?= $(OWN_RESULTS)/2_floorplan.odb
OWN_CHAINS    ?= $(OWN_RESULTS)/srio_exerciser.scan_chains
OWN_SPEF_DIR  ?= $(BUILD)/signoff/srio_exerciser/parasitics
OWN_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OWN_MODES     ?= func capture
OWN_SDC_DIR   ?= constraints
OPENROAD      ?= openroad

# Targets of the requirements that sign-off does not measure
OWN_MAX_SKEW_NS      := 0.6
OWN_MAX_INSERTION_NS := 2.7
# The core is whole rows high and whole sites wide. With the rows set by the 1.1 aspect ratio, the site count
# brings utilization within half a site column of the target (0.007 points on this die), so 0.02 points is
# the tolerance.
OWN_UTILIZATION_PCT  := 53
OWN_UTILIZATION_MIN  := 52.98
OWN_UTILIZATION_MAX  := 53.02

# CORNERS
# The standard cells are timed with the flow's own Liberty, which sign-off reads too. The kit's copy under
# libs.ref is a later revision with other table values. The SRAM views are the kit's, whose capacitance limit
# is in the library's unit.
FLOW_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL := RM_IHPSG13_1P_256x64_c2_bm_bist

ROLE_slow_1p08V_125C := slow
ROLE_typ_1p20V_25C   := typical
ROLE_fast_1p32V_m40C := fast
LIBS_slow_1p08V_125C := $(FLOW_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
LIBS_typ_1p20V_25C   := $(FLOW_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
LIBS_fast_1p32V_m40C := $(FLOW_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib

# Without sign-off's extraction the flow's nominal RC is scaled to the sign-off corners, max RC at slow and min RC
# at fast, about 11% either way.
RC_SCALE_slow_1p08V_125C := 1.11
RC_SCALE_typ_1p20V_25C   := 1.00
RC_SCALE_fast_1p32V_m40C := 0.89

CLOCK_TREE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PHY_TIMING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# PHY budgets, read from the locked limits so that they stay the specification's
PHY_BUDGET = $(shell python3 -c 'import tomllib; ports = tomllib.load(open("signoff/srio_exerciser.limits.toml", "rb"))["timing"]["port"]; \
  print(*next(port["$(2)"] for port in ports if port["name"] == ["$(1)"]))' 2>/dev/null)
PHY_INPUT_DELAY  := $(call PHY_BUDGET,phy_rx_*,input_ns)
PHY_OUTPUT_DELAY := $(call PHY_BUDGET,phy_tx_*,output_ns)

# One openroad run: $(1) script, $(2) mode, $(3) corner, $(4) more environment.
# Its output goes to the log, and the console gets the lines without the tools' own messages.
define own_openroad
mkdir -p $(OWN_BUILD)/$(basename $(1)) && MODE=$(2) CORNER=$(3) ROLE=$(ROLE_$(3)) ODB_FILE=$(OWN_ODB) \
  SDC_FILES=$(OWN_SDC_DIR)/$(2).sdc LIB_FILES="$(LIBS_$(3))" SPEF_FILE=$(OWN_SPEF_DIR)/$(3).spef \
  RCX_RULES=$(OWN_RCX_RULES) RC_SCALE=$(RC_SCALE_$(3)) WORK_DIR=$(OWN_BUILD)/parasitics $(4) \
  $(OPENROAD) -exit -no_splash -threads $(OWN_THREADS) scripts/$(1) > $(OWN_BUILD)/$(basename $(1))/$(2)_$(3).log 2>&1; \
  status=$$?; echo "== $(basename $(1)) $(2) $(3)"; grep -v '^\[INFO' $(OWN_BUILD)/$(basename $(1))/$(2)_$(3).log; \
  test $$status -eq 0
endef

CLOCK_TREE_LIMITS := CLOCKS="clk_core clk_link" CONTROLLERS="u_core_occ u_link_occ" \
                     MAX_SKEW_NS=$(OWN_MAX_SKEW_NS) MAX_INSERTION_NS=$(OWN_MAX_INSERTION_NS)
PHY_PORTS := PHY_CLOCK=clk_link PHY_INPUTS="phy_rx_data*" PHY_OUTPUTS="phy_tx_data*"

.PHONY: own-checks own-clock-tree clock-tree-grt own-phy-timing own-tm2-spacing own-antenna-strict own-utilization own-scan-sim \
  own-checks-selftest

# The checks go in three groups side by side, each one after the other within its group. The clock tree and PHY
# checks share their work folder, and the antenna check alone takes about half an hour.
OWN_CHECKS      := own-clock-tree own-phy-timing own-tm2-spacing own-antenna-strict own-utilization own-scan-sim
OWN_CHECK_GROUPS := own-clock-tree,own-phy-timing own-antenna-strict own-tm2-spacing,own-utilization,own-scan-sim
OWN_CHECK_LOGS   = $(OWN_BUILD)/check_logs

own-checks:
	@rm -rf $(OWN_CHECK_LOGS) && mkdir -p $(OWN_CHECK_LOGS)
	@for group in $(OWN_CHECK_GROUPS); do \
	  ( for check in $${group//,/ }; do \
	      $(MAKE) --no-print-directory $$check > $(OWN_CHECK_LOGS)/$$check.log 2>&1; \
	      echo $$? > $(OWN_CHECK_LOGS)/$$check.status; \
	    done ) & \
	done; \
	wait; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  cat $(OWN_CHECK_LOGS)/$$check.log 2> /dev/null; \
	  test "$$(cat $(OWN_CHECK_LOGS)/$$check.status 2> /dev/null)" = 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# CLOCK TREES
own-clock-tree:
	@failed=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),\
	  { $(call own_openroad,clock_tree.tcl,$(mode),$(corner),$(CLOCK_TREE_LIMITS)); } || failed=1;)) \
	exit $$failed

# The tree of FLOW_VARIANT at global route, on the flow's estimate, to judge a tree before detailed routing
clock-tree-grt: OWN_BUILD = $(BUILD)/clock_tree_grt/$(FLOW_VARIANT)
clock-tree-grt:
	@$(call own_openroad,clock_tree.tcl,func,slow_1p08V_125C,$(CLOCK_TREE_LIMITS) ESTIMATE=global_route \
	  ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb)

# PHY PORTS AT THE CLOCK PIN
own-phy-timing:
	@failed=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(PHY_TIMING_CORNERS),\
	  { $(call own_openroad,phy_pin_timing.tcl,$(mode),$(corner),\
	    $(PHY_PORTS) PHY_INPUT_DELAY="$(PHY_INPUT_DELAY)" PHY_OUTPUT_DELAY="$(PHY_OUTPUT_DELAY)"); } || failed=1;)) \
	exit $$failed

# TOPMETAL2 SPACING
own-tm2-spacing:
	@echo "== tm2_spacing $(OWN_GDS)"
	@$(PYTHON_EXE) scripts/tm2_spacing.py $(OWN_GDS)

# ANTENNAS WITHOUT DIODE CREDIT
# The kit's deck credits every gate on a net with the net's junctions, even where only a higher metal joins the
# driver to it. A copy edited at run time gives credit only for a diode over 0.16 um2 and fails every gate over a
# ratio of 200.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_BUILD     = $(OWN_BUILD)/antenna_strict
ANTENNA_TOP      ?= srio_exerciser

own-antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)
	@echo "== antenna_strict $(OWN_GDS)"
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(ANTENNA_BUILD)/strict.drc
	@grep -q '"put(.has_diode., 0)"' $(ANTENNA_BUILD)/strict.drc && grep -q 'area(d) > 0.16 ? 0 : area' $(ANTENNA_BUILD)/strict.drc \
	  || { echo "FAIL the kit's antenna deck did not take the edit"; exit 1; }
	@rm -f $(ANTENNA_BUILD)/antenna.lyrdb
	@klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(OWN_GDS) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(ANTENNA_BUILD)/antenna.lyrdb -rd threads=$(OWN_THREADS) > $(ANTENNA_BUILD)/klayout.log 2>&1 \
	  || { tail -5 $(ANTENNA_BUILD)/klayout.log; echo "FAIL klayout stopped"; exit 1; }
	@python3 scripts/antenna_report.py $(ANTENNA_BUILD)/antenna.lyrdb

# FLOORPLAN UTILIZATION
own-utilization:
	@mkdir -p $(OWN_BUILD)/utilization
	@echo "== utilization $(OWN_FLOORPLAN)"
	@ODB_FILE=$(OWN_FLOORPLAN) TARGET_PCT=$(OWN_UTILIZATION_PCT) MIN_PCT=$(OWN_UTILIZATION_MIN) \
	  MAX_PCT=$(OWN_UTILIZATION_MAX) $(OPENROAD) -exit -no_splash -threads 1 scripts/utilization.tcl \
	  > $(OWN_BUILD)/utilization/floorplan.log 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(OWN_BUILD)/utilization/floorplan.log; test $$status -eq 0

# SCAN SHIFT
own-scan-sim:
	@echo "== scan_sim $(OWN_CHAINS)"
	@python3 scripts/scan_sim/scan_sim.py --odb $(OWN_ODB) --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan_sim

# SELF-TEST
# Each script must fail on a bad input, and for the reason planted there.
OWN_SELFTEST := $(OWN_BUILD)/selftest
COMMA        := ,

# $(1) command, $(2) log name, $(3) line that its output must hold
define expect_failure
if $(1) > $(OWN_SELFTEST)/$(2).log 2>&1; then echo "selftest: $(2) passed a bad input"; failed=1; \
elif ! grep -q '$(3)' $(OWN_SELFTEST)/$(2).log; then echo "selftest: $(2) failed without '$(3)'"; failed=1; \
else echo "selftest: $(2) failed as it must"; fi;
endef

own-checks-selftest:
	@rm -rf $(OWN_SELFTEST) && mkdir -p $(OWN_SELFTEST)
	@$(PYTHON_EXE) tests/cases/own_checks/close_tm2_lines.py $(OWN_SELFTEST)/close_tm2_lines.gds bad
	@$(PYTHON_EXE) tests/cases/own_checks/close_tm2_lines.py $(OWN_SELFTEST)/legal_tm2_lines.gds edge
	@UTILIZATION=40 OUTPUT=$(OWN_SELFTEST)/floorplan_40.odb $(OPENROAD) -exit -no_splash -threads 1 \
	  tests/cases/own_checks/small_floorplan.tcl > $(OWN_SELFTEST)/floorplan_40.build.log 2>&1
	@UTILIZATION=53 OUTPUT=$(OWN_SELFTEST)/floorplan_53.odb $(OPENROAD) -exit -no_splash -threads 1 \
	  tests/cases/own_checks/small_floorplan.tcl > $(OWN_SELFTEST)/floorplan_53.build.log 2>&1
	@UTILIZATION=51.52 OUTPUT=$(OWN_SELFTEST)/floorplan_old_die.odb $(OPENROAD) -exit -no_splash -threads 1 \
	  tests/cases/own_checks/small_floorplan.tcl > $(OWN_SELFTEST)/floorplan_old_die.build.log 2>&1
	@python3 tests/cases/own_checks/break_chains.py $(OWN_CHAINS) $(OWN_SELFTEST)/broken.scan_chains
	@$(PYTHON_EXE) tests/cases/own_checks/antenna_gate.py $(OWN_SELFTEST)/antenna_bad.gds bad
	@$(PYTHON_EXE) tests/cases/own_checks/antenna_gate.py $(OWN_SELFTEST)/antenna_good.gds good
	@failed=0; \
	$(call expect_failure,$(MAKE) --no-print-directory own-clock-tree OWN_MODES=func CLOCK_TREE_CORNERS=slow_1p08V_125C \
	  OWN_MAX_SKEW_NS=0 OWN_MAX_INSERTION_NS=0 OWN_BUILD=$(OWN_SELFTEST),clock_tree_limits,FAIL clock_skew_clk_core) \
	$(call expect_failure,$(MAKE) --no-print-directory own-clock-tree OWN_MODES=tight_clock_slew \
	  CLOCK_TREE_CORNERS=slow_1p08V_125C OWN_BUILD=$(OWN_SELFTEST) OWN_SDC_DIR=tests/cases/own_checks,clock_tree_slew,FAIL clock_slew_clk_core) \
	spef=$(OWN_SPEF_DIR)/slow_1p08V_125C.spef; test $$spef -nt $(OWN_ODB) || spef=$(OWN_SELFTEST)/parasitics/slow_1p08V_125C.spef; \
	mkdir -p $(OWN_SELFTEST)/short_spef; awk '/^\*D_NET/ { nets++ } nets <= 100' $$spef > $(OWN_SELFTEST)/short_spef/slow_1p08V_125C.spef; \
	$(call expect_failure,$(MAKE) --no-print-directory own-clock-tree OWN_MODES=func CLOCK_TREE_CORNERS=slow_1p08V_125C \
	  OWN_BUILD=$(OWN_SELFTEST) OWN_SPEF_DIR=$(OWN_SELFTEST)/short_spef,clock_tree_spef,driven nets without parasitics) \
	$(call expect_failure,$(MAKE) --no-print-directory own-phy-timing OWN_MODES=func PHY_TIMING_CORNERS=fast_1p32V_m40C \
	  PHY_INPUT_DELAY="-5 12" PHY_OUTPUT_DELAY="-7 12" OWN_BUILD=$(OWN_SELFTEST),phy_timing,0 passed$(COMMA) 4 failed) \
	$(call expect_failure,$(PYTHON_EXE) scripts/tm2_spacing.py $(OWN_SELFTEST)/close_tm2_lines.gds,tm2_spacing,FIGURE tm2_spacing_violations 2) \
	$(call expect_failure,$(MAKE) --no-print-directory own-utilization OWN_FLOORPLAN=$(OWN_SELFTEST)/floorplan_40.odb \
	  OWN_BUILD=$(OWN_SELFTEST),utilization,FIGURE floorplan_utilization_pct 40) \
	$(call expect_failure,$(MAKE) --no-print-directory own-utilization OWN_FLOORPLAN=$(OWN_SELFTEST)/floorplan_old_die.odb \
	  OWN_BUILD=$(OWN_SELFTEST),utilization_old_die,FIGURE floorplan_utilization_pct 51.5) \
	$(call expect_failure,$(MAKE) --no-print-directory own-scan-sim OWN_CHAINS=$(OWN_SELFTEST)/broken.scan_chains \
	  OWN_BUILD=$(OWN_SELFTEST),scan_sim,6 passed$(COMMA) 2 failed) \
	$(call expect_failure,$(MAKE) --no-print-directory own-antenna-strict OWN_GDS=$(OWN_SELFTEST)/antenna_bad.gds \
	  ANTENNA_TOP=antenna_gate OWN_BUILD=$(OWN_SELFTEST)/bad,antenna_strict,FIGURE antenna_strict_items 7) \
	if ! $(MAKE) --no-print-directory own-antenna-strict OWN_GDS=$(OWN_SELFTEST)/antenna_good.gds ANTENNA_TOP=antenna_gate \
	  OWN_BUILD=$(OWN_SELFTEST)/good > $(OWN_SELFTEST)/antenna_good.log 2>&1; then \
	  echo "selftest: antenna_strict failed a gate with a short net"; failed=1; fi; \
	if ! $(PYTHON_EXE) scripts/tm2_spacing.py $(OWN_SELFTEST)/legal_tm2_lines.gds > $(OWN_SELFTEST)/tm2_legal.log 2>&1; then \
	  echo "selftest: tm2_spacing failed lines at the legal limit"; failed=1; fi; \
	if ! $(MAKE) --no-print-directory own-utilization OWN_FLOORPLAN=$(OWN_SELFTEST)/floorplan_53.odb OWN_BUILD=$(OWN_SELFTEST) \
	  > $(OWN_SELFTEST)/utilization_53.log 2>&1; then echo "selftest: utilization failed a 53% floorplan"; failed=1; fi; \
	exit $$failed
