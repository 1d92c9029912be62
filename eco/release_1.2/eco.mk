# Release 1.2: the power-up reset of the FIFO positions, as a functional ECO on release 1.1's routed layout.
# rtl/ stays as it is, so that make still rebuilds release 1.1. The patches in eco/ are applied to a copy of
# the sources, which is synthesized with the release's own script and settings and then carried into a copy of
# release 1.1's database by flow/eco_reset.tcl, in variant r3_reset.
RESET_BASE     = r3_eco
RESET_VARIANT  = r3_reset
ECO_SOURCE     = $(BUILD)/eco/source
ECO_PATCHES    = eco/reset_pointers.patch
BASE_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(RESET_BASE)
RESET_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(RESET_VARIANT)
RESET_SPEF_OUT = $(BUILD)/eco_parasitics/$(RESET_BASE)
RESET_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(RESET_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco-rtl eco-synth eco-reset

# PATCHED SOURCES
# Made again only when the sources or the patches change in content. The sign-off configuration of the ECO
# reads build/eco/design.json, which names the patched copies.
eco-rtl:
	@sum=$$(cat rtl/*.sv $(ECO_PATCHES) design.json | md5sum); \
	if [ "$$sum" != "$$(cat $(ECO_SOURCE)/inputs.md5 2>/dev/null)" ]; then \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/rtl && cp rtl/*.sv $(ECO_SOURCE)/rtl/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  sed 's|"rtl/|"build/eco/source/rtl/|' design.json > $(BUILD)/eco/design.json && \
	  echo "$$sum" > $(ECO_SOURCE)/inputs.md5 && echo "eco-rtl: patched sources in $(ECO_SOURCE)"; \
	fi
	@! grep -q '"rtl/' $(BUILD)/eco/design.json
	@cmp -s rtl/async_fifo.sv $(ECO_SOURCE)/rtl/async_fifo.sv && { echo "eco-rtl: the patch changed nothing"; exit 1; } || true

# SYNTHESIS
# The flow's synthesis of the patched copy. Its netlist, scan flops swapped in as for the release, is the
# ECO's synthesized netlist.
eco-synth: eco-rtl $(SRAM_VIEWS)
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(RESET_VARIANT) \
	  VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# ECO ON THE ROUTED DATABASE
# A copy of release 1.1's final database is changed by flow/eco_reset.tcl, timed on sign-off's extraction of
# release 1.1 (the one that make handoff keeps, made again only when that database changes), and finished to
# GDS as usual.
BASE_EXTRACTION = $(BUILD)/handoff_extraction/$(RESET_BASE)

eco-reset: eco-synth
	test -s $(BASE_RESULTS)/6_final.odb
	sum=$$(md5sum < $(BASE_RESULTS)/6_final.odb); \
	if [ "$$sum" != "$$(cat $(BASE_EXTRACTION)/final_odb.md5 2>/dev/null)" ]; then \
	  signoff run signoff/srio_exerciser.toml -D variant=$(RESET_BASE) --only parasitics \
	    --out $(BASE_EXTRACTION) > $(BUILD)/eco/base_extraction.log || exit 1; \
	  echo "$$sum" > $(BASE_EXTRACTION)/final_odb.md5; \
	fi
	for file in clock_period.txt 2_floorplan.odb srio_exerciser.scan_chains; do \
	  cp $(BASE_RESULTS)/$$file $(RESET_RESULTS)/ || exit 1; \
	done
	cp $(BASE_RESULTS)/6_final.odb $(RESET_RESULTS)/5_eco_in.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESET_RESULTS)/5_eco_in.sdc
	python3 scripts/eco_changes.py $(BASE_RESULTS)/1_2_yosys.v $(RESET_RESULTS)/1_2_yosys.v > $(RESET_RESULTS)/eco_changes.tcl
	ECO_SPEF_DIR=$(BASE_EXTRACTION)/parasitics ECO_CHANGES=$(RESET_RESULTS)/eco_changes.tcl \
	  $(RESET_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_reset.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESET_RESULTS)/6_1_fill.odb
	cp $(RESET_RESULTS)/6_1_fill.sdc $(RESET_RESULTS)/5_route.sdc
	$(RESET_ORFS) do-6_final.sdc do-6_report do-gds
