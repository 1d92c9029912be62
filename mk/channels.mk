# NETS AT THE SRAM CHANNEL MOUTHS
CHANNELS_BUILD   := $(BUILD)/channels
CHANNELS_RESULTS ?= $(FLOW_RESULTS)
CHANNELS_ODB     ?= $(CHANNELS_RESULTS)/3_place.odb
CHANNELS_NAME    ?= $(FLOW_VARIANT)_$(basename $(notdir $(CHANNELS_ODB)))
CHANNELS_RUN      = $(OPENROAD) -exit -no_splash -threads 1 scripts/channel_nets.tcl

.PHONY: channel-nets channel-nets-selftest

channel-nets:
	@mkdir -p $(CHANNELS_BUILD)
	@echo "== channel_nets $(CHANNELS_ODB)"
	@ODB_FILE=$(CHANNELS_ODB) LIST_FILE=$(CHANNELS_BUILD)/$(CHANNELS_NAME).nets $(CHANNELS_RUN) \
	  > $(CHANNELS_BUILD)/$(CHANNELS_NAME).log 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(CHANNELS_BUILD)/$(CHANNELS_NAME).log; \
	  test $$status -eq 0 && grep -q '^FIGURE channel_nets_total' $(CHANNELS_BUILD)/$(CHANNELS_NAME).log

# SELF-TEST
# The synthesized database holds the SRAMs unplaced and the floorplan holds the cells unplaced, so neither may
# give a count. The placed database must.
CHANNELS_SELFTEST := $(CHANNELS_BUILD)/selftest

# $(1) database, $(2) case, $(3) reason that the FAIL line must give
define channel_nets_bad_input
if ODB_FILE=$(1) $(CHANNELS_RUN) > $(CHANNELS_SELFTEST)/$(2).log 2>&1; then \
  echo "channel-nets-selftest: $(2) passed a bad input"; failed=1; \
elif ! grep -q '^FAIL .*$(3)' $(CHANNELS_SELFTEST)/$(2).log; then \
  echo "channel-nets-selftest: $(2) failed without '$(3)'"; failed=1; \
else echo "channel-nets-selftest: $(2) failed as it must ($$(grep '^FAIL' $(CHANNELS_SELFTEST)/$(2).log))"; fi;
endef

channel-nets-selftest:
	@rm -rf $(CHANNELS_SELFTEST) && mkdir -p $(CHANNELS_SELFTEST)
	@failed=0; \
	$(call channel_nets_bad_input,$(CHANNELS_RESULTS)/1_synth.odb,unplaced_srams,no placed RM_IHPSG13_1P_256x64_c2_bm_bist) \
	$(call channel_nets_bad_input,$(CHANNELS_RESULTS)/2_floorplan.odb,unplaced_cells,instances are not placed) \
	$(call channel_nets_bad_input,$(CHANNELS_SELFTEST)/missing.odb,missing_database,is missing) \
	if ! ODB_FILE=$(CHANNELS_ODB) $(CHANNELS_RUN) > $(CHANNELS_SELFTEST)/placed.log 2>&1 || \
	  ! grep -q '^FIGURE channel_nets_total' $(CHANNELS_SELFTEST)/placed.log; then \
	  echo "channel-nets-selftest: the placed database $(CHANNELS_ODB) gave no count"; failed=1; \
	else echo "channel-nets-selftest: the placed database passed"; fi; \
	exit $$failed
