# Full rebuild to GDS, the sign-off command and the project's own checks beyond it.
.PHONY: signoff signoff-run own-signoff picture

# The layout signed off is the routed repair of FLOW_VARIANT's final one (variant FLOW_VARIANT_eco, make eco).
# Its hand-off views are written first, since sign-off's rebuilt check compares them with the committed ones.
# The release bars apply, at a pinned core count. SIGNOFF_ARGS passes other options, such as --record.
SIGNOFF_ARGS ?= -j 8 --release

signoff: final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff signoff-run own-signoff FLOW_VARIANT=$(FLOW_VARIANT)_eco

signoff-run:
	signoff run signoff/srio_exerciser.toml -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS)

own-signoff:
	status=0; \
	for target in own-checks occ-sim xprop-sim model; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# LAYOUT PICTURE
# runs/routed_layout.png is written by this target from the final database, runs/placed_layout.png with
# PICTURE_STAGE=3_place.
PICTURE_STAGE ?= 6_final
PICTURE_PNG   ?= runs/$(if $(filter 3_place,$(PICTURE_STAGE)),placed,routed)_layout.png
PICTURE_DIR    = $(BUILD)/picture

picture:
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(FLOW_RESULTS)/$(PICTURE_STAGE).odb" > $(PICTURE_DIR)/def.tcl
	echo "write_def $(PICTURE_DIR)/$(PICTURE_STAGE).def" >> $(PICTURE_DIR)/def.tcl
	$(OPENROAD) -exit -no_init $(PICTURE_DIR)/def.tcl > $(PICTURE_DIR)/def.log
	PICTURE_DEF=$(PICTURE_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(PICTURE_PNG) \
	  $(PYTHON_EXE) scripts/layout_picture.py
