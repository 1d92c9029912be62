# HAND-OFF VIEWS
# make handoff FLOW_VARIANT=fp16_eco writes the views of that layout to build/handoff. make handoff-views then
# copies the abstract and the timing models to views/, where sign-off's rebuilt check compares them with the
# ones just built.
HANDOFF_DIR        = $(BUILD)/handoff
HANDOFF_EXTRACTION = $(BUILD)/handoff_extraction/$(FLOW_VARIANT)
HANDOFF_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     := func shift capture
HANDOFF_CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: handoff handoff-views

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
	cp $(FLOW_RESULTS)/srio_exerciser.scan_chains $(HANDOFF_DIR)/
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb CELL_LEF=$(HANDOFF_CELL_LEF) OUT_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/handoff.log; exit 1; }

# Constraints of each mode and the functional timing model, one corner at a time as sign-off times them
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

	cd $(HANDOFF_DIR) && for file in srio_exerciser.lef srio_exerciser.pg.v \
	  $(foreach corner,$(HANDOFF_CORNERS),srio_exerciser_$(corner).lib \
	    $(foreach mode,$(HANDOFF_MODES),srio_exerciser_$(mode)_$(corner).sdc)); do \
	  test -s $$file || { echo "handoff: $$file was not written"; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && { echo "commit $$(git -C $(ROOT) rev-parse HEAD)$$(git -C $(ROOT) diff --quiet HEAD || echo ' with changes')"; \
	  echo "layout $(FLOW_VARIANT)"; md5sum srio_exerciser*; } > manifest.txt
	@echo "handoff: views of $(FLOW_VARIANT) in $(HANDOFF_DIR)"

handoff-views:
	mkdir -p views
	cp $(HANDOFF_DIR)/srio_exerciser.lef views/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/srio_exerciser_$(corner).lib) views/
