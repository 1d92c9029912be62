# ORFS flow of srio_exerciser, run from the project root so that the constraints find their shared file.
FLOW_WORK    ?= $(BUILD)/flow
# The flow's run is variant r4 at 8 threads, since the flow repeats exactly only at a fixed thread count. Its
# routed repair r4_eco is the released layout.
FLOW_VARIANT    ?= r4
RELEASE_VARIANT := r4_eco
NUM_CORES    ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(FLOW_VARIANT)
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb
OPENROAD     ?= openroad

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place grt cts route final flow-redo-% ci-flow check-flow check-floorplan \
	check-floorplan-selftest

# SRAM VIEWS
SRAM_LIB    = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS  = $(FLOW_WORK)/views/$(SRAM_LIB)_slow_1p08V_125C.lib $(FLOW_WORK)/views/$(SRAM_LIB)_fast_1p32V_m55C.lib

$(FLOW_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# STAGES
synth: $(SRAM_VIEWS)
	$(ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	if [ $(FLOW_RESULTS)/1_2_yosys.v -nt $(FLOW_RESULTS)/1_2_yosys.scan ]; then \
	  NETLIST=$(FLOW_RESULTS)/1_2_yosys.v SRAM_SLOW_LIB=$(word 1,$(SRAM_VIEWS)) \
	    $(OPENROAD) -exit -no_init $(ROOT)/flow/scan_netlist.tcl > $(FLOW_WORK)/scan_netlist.log && \
	  grep '^scan: replaced' $(FLOW_WORK)/scan_netlist.log > $(FLOW_RESULTS)/1_2_yosys.scan; \
	fi
	test -s $(FLOW_RESULTS)/1_2_yosys.scan
	$(ORFS) synth

floorplan place cts grt route: synth
	$(ORFS) $@

final: synth
	$(ORFS) finish
	$(ORFS) gds

# Restarts from a saved stage without looking at the ones before it: flow-redo-cts and flow-redo-grt take the
# placed database as it stands, and flow-redo-3_3_place_gp reruns one step of placement.
flow-redo-%: $(SRAM_VIEWS)
	$(ORFS) do-$*

# CHECKS
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
SCAN_CHAINS   = $(FLOW_RESULTS)/srio_exerciser.scan_chains
CHECK_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(word 1,$(SRAM_VIEWS))

ci-flow: place
	$(MAKE) --no-print-directory check-flow check-floorplan

check-flow:
	for mode in func shift capture; do \
	  PLACED_ODB=$(PLACED_ODB) MODE_SDC=constraints/$$mode.sdc LIBERTY="$(CHECK_LIBERTY)" \
	    $(OPENROAD) -exit -no_init $(ROOT)/scripts/check_placed.tcl || exit 1; \
	done

check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) SCAN_CHAINS=$(SCAN_CHAINS) \
	  FLOW_CONFIG=$(ROOT)/flow/config.mk $(OPENROAD) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

# The check must fail on a layout with a flipped SRAM, a cell in the keep-out, chains that mix domains, a flop
# listed in two chains of the description and a raised top routing layer, and name each of them.
SELFTEST = $(FLOW_WORK)/selftest
check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	PLACED_ODB=$(PLACED_ODB) SCAN_CHAINS=$(SCAN_CHAINS) OUT=$(SELFTEST) \
	  $(OPENROAD) -exit -no_init $(ROOT)/tests/cases/check_floorplan/break_floorplan.tcl
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER     = TopMetal1/' flow/config.mk > $(SELFTEST)/config.mk
	if FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(SELFTEST)/broken.odb SCAN_CHAINS=$(SELFTEST)/broken.scan_chains \
	  FLOW_CONFIG=$(SELFTEST)/config.mk $(OPENROAD) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl \
	  > $(SELFTEST)/check.log; then echo "check_floorplan passed a broken layout"; exit 1; fi
	for failure in 'MAX_ROUTING_LAYER' 'is R0, expected MX' 'keep-out: cell' 'chain 0 mixes the domains' \
	  'chain 7 mixes the domains' 'listed 2 times in the description, in chains 0 and 7'; do \
	  grep -q "$$failure" $(SELFTEST)/check.log || { echo "check_floorplan missed: $$failure"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: the broken layout failed as expected"

# ROUTED REPAIR
# The last clock-slew, setup, hold, capacitance, port-buffer and antenna misses are repaired on the routed
# database of FLOW_VARIANT, in a variant of its own (FLOW_VARIANT_eco), which is then finished to GDS as usual.
# The repair times the layout on the sign-off command's own extraction of it, made here first and made again
# only when the final database's content has changed.
ECO_VARIANT  = $(FLOW_VARIANT)_eco
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(ECO_VARIANT)
ECO_SPEF_OUT = $(BUILD)/eco_parasitics/$(FLOW_VARIANT)
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco
eco: $(SRAM_VIEWS)
	test -s $(FLOW_RESULTS)/6_final.odb
	sum=$$(md5sum < $(FLOW_RESULTS)/6_final.odb); \
	if [ "$$sum" != "$$(cat $(ECO_SPEF_OUT)/final_odb.md5 2>/dev/null)" ]; then \
	  signoff run signoff/srio_exerciser.toml -D variant=$(FLOW_VARIANT) --only parasitics --out $(ECO_SPEF_OUT) || exit 1; \
	  echo "$$sum" > $(ECO_SPEF_OUT)/final_odb.md5; \
	fi
	mkdir -p $(ECO_RESULTS)
	for file in 1_2_yosys.v 1_2_yosys.scan clock_period.txt 2_floorplan.odb srio_exerciser.scan_chains; do \
	  cp $(FLOW_RESULTS)/$$file $(ECO_RESULTS)/; \
	done
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	ECO_SPEF_DIR=$(ECO_SPEF_OUT)/parasitics $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
