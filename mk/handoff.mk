# HAND-OFF VIEWS
# make handoff FLOW_VARIANT=r4_eco writes the views of that layout to build/handoff and checks the timing models
# against flat timing. make handoff-views then copies the abstract and the timing models to views/, where
# sign-off's rebuilt check compares them with the ones just built.
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_EXTRACTION = $(BUILD)/handoff_extraction/$(FLOW_VARIANT)
HANDOFF_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     := func shift capture
HANDOFF_CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_MODELS     = $(foreach corner,$(HANDOFF_CORNERS),srio_exerciser_$(corner)_late.lib srio_exerciser_$(corner)_early.lib)

.PHONY: handoff handoff-views handoff-check handoff-check-selftest

handoff:
	@for file in 6_final.odb 6_final.gds 6_final.v srio_exerciser.scan_chains; do \
	  test -s $(FLOW_RESULTS)/$$file || { echo "handoff: $(FLOW_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

# Sign-off's extraction, made again only when the final database has changed
	sum=$$(md5sum < $(FLOW_RESULTS)/6_final.odb); \
	if [ "$$sum" != "$$(cat $(HANDOFF_EXTRACTION)/final_odb.md5 2>/dev/null)" ]; then \
	  signoff run signoff/srio_exerciser.toml -D variant=$(FLOW_VARIANT) --only parasitics \
	    --out $(HANDOFF_EXTRACTION) > $(HANDOFF_DIR)/extraction.log || { tail -5 $(HANDOFF_DIR)/extraction.log; exit 1; }; \
	  echo "$$sum" > $(HANDOFF_EXTRACTION)/final_odb.md5; \
	fi
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_EXTRACTION)/parasitics/$$corner.spef || { echo "handoff: no extraction at $$corner"; exit 1; }; \
	  cp $(HANDOFF_EXTRACTION)/parasitics/$$corner.spef $(HANDOFF_DIR)/srio_exerciser_$$corner.spef; \
	done

	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/srio_exerciser.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/srio_exerciser.v

# Chain description traced in the final database, written only when the chains pass and equal the stitched ones
	CHAINS_ODB=$(FLOW_RESULTS)/6_final.odb CHAINS_FILE=$(FLOW_RESULTS)/srio_exerciser.scan_chains \
	  CHAINS_WRITE=$(HANDOFF_DIR)/srio_exerciser.scan_chains $(CHAINS_OPENROAD) scripts/check_chains.tcl \
	  > $(HANDOFF_DIR)/chains.log 2>&1 || { grep '^FAIL\|^check_chains' $(HANDOFF_DIR)/chains.log; exit 1; }
	test -s $(HANDOFF_DIR)/srio_exerciser.scan_chains

	ODB_FILE=$(FLOW_RESULTS)/6_final.odb CELL_LEF=$(HANDOFF_CELL_LEF) OUT_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/handoff.log; exit 1; }

# Constraints of each mode and the functional timing models, one corner at a time as sign-off times them
	status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),( for mode in $(HANDOFF_MODES); do \
	    ODB_FILE=$(FLOW_RESULTS)/6_final.odb LIB_FILES="$(LIBS_$(corner))" MODE=$$mode CORNER=$(corner) \
	      SPEF_FILE=$(HANDOFF_DIR)/srio_exerciser_$(corner).spef OUT_DIR=$(HANDOFF_DIR) \
	      $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/handoff_timing.tcl \
	      > $(HANDOFF_DIR)/timing_$${mode}_$(corner).log 2>&1 || exit 1; \
	  done ) & ) \
	for job in $(HANDOFF_CORNERS); do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then grep -l -i 'error' $(HANDOFF_DIR)/timing_*.log; exit 1; fi
	! grep -l '^\[ERROR' $(HANDOFF_DIR)/*.log

	cd $(HANDOFF_DIR) && for file in srio_exerciser.lef srio_exerciser.pg.v $(HANDOFF_MODELS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),srio_exerciser_$(mode)_$(corner).sdc)); do \
	  test -s $$file || { echo "handoff: $$file was not written"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-check
	cd $(HANDOFF_DIR) && { echo "commit $$(git -C $(ROOT) rev-parse HEAD)$$(git -C $(ROOT) diff --quiet HEAD || echo ' with changes')"; \
	  echo "layout $(FLOW_VARIANT)"; md5sum srio_exerciser*; } > manifest.txt
	@echo "handoff: views of $(FLOW_VARIANT) in $(HANDOFF_DIR)"

handoff-views:
	mkdir -p views
	rm -f views/srio_exerciser_*.lib
	cp $(HANDOFF_DIR)/srio_exerciser.lef $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODELS)) views/

# TIMING MODELS AGAINST FLAT TIMING
# At every corner, each port group is timed on the models in a wrapper with the boundary constraints of the flat
# SDC, and flat on the routed database with sign-off's SPEF and the 5% derates. The check fails where a model's
# slack is more than the tolerance above the flat one, or where its clock insertion lies inside the flat range. It
# reads the database of FLOW_VARIANT, which must be the layout of the views. Flat results are kept, since they
# depend only on the layout.
MODEL_CHECK_DIR     = $(HANDOFF_DIR)/model_check
STA                ?= sta
MODEL_CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODEL_TOLERANCE_PS  := 1
MODEL_GROUPS := phy_rx_data=phy_rx_data* phy_tx_data=phy_tx_data* host_in=host_in_* host_out=host_out_* \
                ring_in=ring_in_* ring_out=ring_out_* scan_in=scan_in* scan_out=scan_out* scan_en=scan_en \
                test_mode=test_mode resets=rst_*_n
MODEL_FLAT = $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).txt)

$(MODEL_CHECK_DIR)/flat_%.txt: $(HANDOFF_DIR)/srio_exerciser_func_%.sdc $(HANDOFF_DIR)/srio_exerciser_%.spef \
                               $(FLOW_RESULTS)/6_final.odb scripts/model_check.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@STAGE=flat CORNER=$* LIB_FILES="$(LIBS_$*)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb \
	  SPEF_FILE=$(HANDOFF_DIR)/srio_exerciser_$*.spef SDC_FILE=$(HANDOFF_DIR)/srio_exerciser_func_$*.sdc \
	  BOUNDARY_SDC=$(MODEL_CHECK_DIR)/boundary_$*.sdc FLAT_RESULT=$@.part PORT_GROUPS="$(MODEL_GROUPS)" \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 scripts/model_check.tcl > $(MODEL_CHECK_DIR)/flat_$*.log 2>&1 \
	  || { grep -v '^\[INFO' $(MODEL_CHECK_DIR)/flat_$*.log | tail -3; exit 1; }
	@mv $@.part $@

# $(1) corner, $(2) late view, $(3) early view, $(4) work folder
define model_check
STAGE=model CORNER=$(1) ROLE=$(ROLE_$(1)) LIB_FILES="$(LIBS_$(1))" LATE_LIB=$(2) EARLY_LIB=$(3) \
  FLAT_RESULT=$(MODEL_CHECK_DIR)/flat_$(1).txt BOUNDARY_SDC=$(MODEL_CHECK_DIR)/boundary_$(1).sdc \
  PORT_GROUPS="$(MODEL_GROUPS)" TOLERANCE_PS=$(MODEL_TOLERANCE_PS) WORK_DIR=$(4) \
  $(STA) -exit -no_splash -no_init -threads 1 scripts/model_check.tcl
endef

handoff-check:
	@$(MAKE) --no-print-directory check-chains CHAINS_ODB=$(FLOW_RESULTS)/6_final.odb \
	  CHAINS_FILE=$(HANDOFF_DIR)/srio_exerciser.scan_chains
	@$(MAKE) --no-print-directory -j 2 $(MODEL_FLAT)
	@passed=0; failed=0; \
	$(foreach corner,$(MODEL_CHECK_CORNERS),\
	  echo "== model_check $(corner)"; \
	  $(call model_check,$(corner),$(HANDOFF_DIR)/srio_exerciser_$(corner)_late.lib,$(HANDOFF_DIR)/srio_exerciser_$(corner)_early.lib,$(MODEL_CHECK_DIR)) \
	    > $(MODEL_CHECK_DIR)/model_$(corner).log 2>&1; \
	  grep -v '^\[INFO' $(MODEL_CHECK_DIR)/model_$(corner).log; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MODEL_CHECK_DIR)/model_$(corner).log | tail -1); \
	  if [ -z "$$summary" ]; then failed=$$((failed + 1)); \
	  else passed=$$((passed + $${summary%% *})); set -- $$summary; failed=$$((failed + $$3)); fi;) \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SELF-TEST
# The models as handed off before the derates were measured (flow/handoff_timing.tcl of commit 409b4c0) must fail
# at every corner that the check compares, and so must a missing view.
MODEL_SELFTEST_DIR = $(MODEL_CHECK_DIR)/selftest
PLAIN_MODEL_COMMIT := 409b4c0

handoff-check-selftest:
	@$(MAKE) --no-print-directory -j 2 $(MODEL_FLAT)
	@rm -rf $(MODEL_SELFTEST_DIR) && mkdir -p $(MODEL_SELFTEST_DIR)
	@git show $(PLAIN_MODEL_COMMIT):flow/handoff_timing.tcl > $(MODEL_SELFTEST_DIR)/plain_model.tcl
	@status=0; \
	$(foreach corner,$(MODEL_CHECK_CORNERS),( ODB_FILE=$(FLOW_RESULTS)/6_final.odb LIB_FILES="$(LIBS_$(corner))" \
	  MODE=func CORNER=$(corner) SPEF_FILE=$(HANDOFF_DIR)/srio_exerciser_$(corner).spef OUT_DIR=$(MODEL_SELFTEST_DIR) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 $(MODEL_SELFTEST_DIR)/plain_model.tcl \
	  > $(MODEL_SELFTEST_DIR)/plain_model_$(corner).log 2>&1 ) & ) \
	for job in $(MODEL_CHECK_CORNERS); do wait -n || status=1; done; \
	test $$status -eq 0 || { echo "selftest: the plain models were not written"; exit 1; }
	@failed=0; \
	$(foreach corner,$(MODEL_CHECK_CORNERS),\
	  plain=$(MODEL_SELFTEST_DIR)/srio_exerciser_$(corner).lib; \
	  if $(call model_check,$(corner),$$plain,$$plain,$(MODEL_SELFTEST_DIR)) > $(MODEL_SELFTEST_DIR)/plain_$(corner).log 2>&1; then \
	    echo "selftest: the plain model at $(corner) passed"; failed=1; \
	  elif ! grep -q '^FAIL model_optimism_' $(MODEL_SELFTEST_DIR)/plain_$(corner).log; then \
	    echo "selftest: the plain model at $(corner) failed without 'FAIL model_optimism_'"; failed=1; \
	  else echo "selftest: the plain model at $(corner) failed as it must"; \
	    grep '^FAIL\|passed,' $(MODEL_SELFTEST_DIR)/plain_$(corner).log | sed 's/^/  /'; fi;) \
	missing=$(MODEL_SELFTEST_DIR)/missing.lib; \
	if $(call model_check,slow_1p08V_125C,$$missing,$$missing,$(MODEL_SELFTEST_DIR)) > $(MODEL_SELFTEST_DIR)/missing.log 2>&1; then \
	  echo "selftest: a missing view passed"; failed=1; \
	elif ! grep -q "^FAIL $$missing is missing" $(MODEL_SELFTEST_DIR)/missing.log; then \
	  echo "selftest: a missing view failed for another reason"; failed=1; \
	else echo "selftest: a missing view failed as it must"; fi; \
	exit $$failed

# ABSTRACT CHECKS SELF-TEST
# Every fault is planted in its own copy of the released database, the layout of views/, and flow/handoff.tcl must
# stop on it with the error named below. The unchanged database must pass and give exactly the abstract in views/.
HANDOFF_SELFTEST_DIR   = $(BUILD)/handoff_selftest
HANDOFF_SELFTEST_ODB   = $(FLOW_WORK)/results/ihp-sg13g2/srio_exerciser/$(RELEASE_VARIANT)/6_final.odb
HANDOFF_SELFTEST_CASES := cutout_strap cutout_wire cutout_strap_via cutout_wire_via cutout_cell keepout_pin keepout_wire \
  inward_pin supply_use supply_layer
HANDOFF_EXPECT_cutout_strap := 1 block shapes inside pin cut-outs, first [^ ]+ on Metal2 at [0-9.]+ [0-9.]+ in the cut-out of [^ ]+$$
HANDOFF_EXPECT_cutout_wire  := 1 block shapes inside pin cut-outs, first planted_in_cutout on Metal3 at [0-9.]+ [0-9.]+ in the cut-out of [^ ]+$$
HANDOFF_EXPECT_cutout_strap_via := 1 block shapes inside pin cut-outs, first planted_in_cutout on Metal2 at [0-9.]+ 0.395 in the cut-out of [^ ]+$$
HANDOFF_EXPECT_cutout_wire_via  := 1 block shapes inside pin cut-outs, first planted_in_cutout on Metal3 at 0.355 [0-9.]+ in the cut-out of [^ ]+$$
HANDOFF_EXPECT_cutout_cell      := 1 block shapes inside pin cut-outs, first planted_in_cutout on Metal2 at [0-9.]+ 0.000 in the cut-out of [^ ]+$$
HANDOFF_EXPECT_keepout_pin  := the cut-out of planted_in_keepout on Metal3 enters the keep-out$$
HANDOFF_EXPECT_keepout_wire := 1 block shapes in the keep-out, first planted_in_keepout on Metal5$$
HANDOFF_EXPECT_inward_pin   := signal pins away from the die edge: [^ ,]+$$
HANDOFF_EXPECT_supply_use   := VDD and VSS are not USE POWER and USE GROUND$$
HANDOFF_EXPECT_supply_layer := VDD has a shape on TopMetal1$$

.PHONY: handoff-abstract-selftest

# Every OpenROAD run is stopped after this many seconds, and killed 30 s later if it is still there, so that a
# hung run fails its case (status 124 or 137) instead of holding the target.
HANDOFF_SELFTEST_TIMEOUT ?= 600
HANDOFF_SELFTEST_OPENROAD = timeout --foreground -k 30 $(HANDOFF_SELFTEST_TIMEOUT) $(OPENROAD) -exit -no_splash -no_init -threads 1

# $(1) database, $(2) output folder
define handoff_abstract
ODB_FILE=$(1) CELL_LEF=$(HANDOFF_CELL_LEF) OUT_DIR=$(2) \
  $(HANDOFF_SELFTEST_OPENROAD) flow/handoff.tcl > $(2)/handoff.log 2>&1
endef

$(HANDOFF_SELFTEST_DIR)/good/status:
	@mkdir -p $(@D)
	@$(call handoff_abstract,$(HANDOFF_SELFTEST_ODB),$(@D)); echo $$? > $@

$(HANDOFF_SELFTEST_DIR)/%/status: tests/cases/handoff/%.tcl
	@mkdir -p $(@D)
	@GOOD_ODB=$(HANDOFF_SELFTEST_ODB) BAD_ODB=$(@D)/6_final.odb \
	  $(HANDOFF_SELFTEST_OPENROAD) $< > $(@D)/plant.log 2>&1; planted=$$?; \
	if [ $$planted -eq 124 ] || [ $$planted -eq 137 ]; then echo "plant $$planted" > $@; \
	elif [ $$planted -ne 0 ] || [ ! -s $(@D)/6_final.odb ]; then echo unplanted > $@; \
	else $(call handoff_abstract,$(@D)/6_final.odb,$(@D)); echo $$? > $@; fi

handoff-abstract-selftest:
	@test -s $(HANDOFF_SELFTEST_ODB) || { echo "handoff-abstract-selftest: $(HANDOFF_SELFTEST_ODB) is missing"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@$(MAKE) --no-print-directory -j 2 $(foreach case,good $(HANDOFF_SELFTEST_CASES),$(HANDOFF_SELFTEST_DIR)/$(case)/status)
	@passed=0; failed=0; \
	stopped() { \
	  case "$$2" in \
	    "plant 124"|"plant 137") echo "selftest: planting $$1 ran over $(HANDOFF_SELFTEST_TIMEOUT) s and was stopped";; \
	    124|137) echo "selftest: $$1 ran over $(HANDOFF_SELFTEST_TIMEOUT) s and was stopped";; \
	    unplanted) echo "selftest: $$1 could not be planted";; \
	    *) return 1;; \
	  esac; \
	  failed=$$((failed + 1)); \
	}; \
	expect() { \
	  log=$(HANDOFF_SELFTEST_DIR)/$$1/handoff.log; status=$$(cat $(HANDOFF_SELFTEST_DIR)/$$1/status); \
	  if stopped $$1 "$$status"; then :; \
	  elif [ "$$status" -eq 0 ]; then echo "selftest: $$1 passed"; failed=$$((failed + 1)); \
	  elif ! grep -Eq "^Error: handoff.tcl, [0-9]+ handoff: $$2" $$log; then \
	    echo "selftest: $$1 failed without 'handoff: $$2'"; tail -1 $$log | cut -c1-200 | sed 's/^/  /'; failed=$$((failed + 1)); \
	  else echo "selftest: $$1 failed as it must"; grep '^Error: ' $$log | cut -c1-200 | sed 's/^/  /'; passed=$$((passed + 1)); fi; \
	}; \
	good=$(HANDOFF_SELFTEST_DIR)/good; \
	if stopped good "$$(cat $$good/status)"; then :; \
	elif [ "$$(cat $$good/status)" -ne 0 ]; then echo "selftest: good failed"; tail -1 $$good/handoff.log | sed 's/^/  /'; failed=$$((failed + 1)); \
	elif ! cmp -s $$good/srio_exerciser.lef views/srio_exerciser.lef; then \
	  echo "selftest: good passed, but its abstract differs from views/srio_exerciser.lef"; failed=$$((failed + 1)); \
	else echo "selftest: good passed as it must, its abstract equal to views/srio_exerciser.lef"; passed=$$((passed + 1)); fi; \
	$(foreach case,$(HANDOFF_SELFTEST_CASES),expect $(case) '$(HANDOFF_EXPECT_$(case))';) \
	echo "handoff-abstract-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
