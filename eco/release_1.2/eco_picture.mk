# ECO PICTURE
# runs/eco_layout.png (whole die) and runs/eco_layout_zoom.png (the changes with a margin) are written by this
# target from release 1.1's routed database and the ECO's. scripts/eco_changes_dump.tcl compares the two
# databases and prints the counts, scripts/eco_picture.py draws them: added cells filled red, removed cells
# outlined blue, renamed cells outlined orange, resized or moved cells hatched red, every wire of a rerouted net
# bold green, standard cells light grey and SRAMs outlined in dark grey.
ECO_PICTURE_DIR  = $(BUILD)/eco_picture
ECO_PICTURE_PNG  = runs/eco_layout.png
ECO_PICTURE_ZOOM = runs/eco_layout_zoom.png

.PHONY: eco-picture

eco-picture:
	test -s $(BASE_RESULTS)/6_final.odb
	test -s $(RESET_RESULTS)/6_final.odb
	mkdir -p $(ECO_PICTURE_DIR)
	ECO_PICTURE_BASE=$(BASE_RESULTS)/6_final.odb ECO_PICTURE_ECO=$(RESET_RESULTS)/6_final.odb \
	  ECO_PICTURE_CHANGES=$(ECO_PICTURE_DIR)/changes.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/eco_changes_dump.tcl > $(ECO_PICTURE_DIR)/changes.log
	grep '^eco_changes:' $(ECO_PICTURE_DIR)/changes.log
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_PICTURE_DIR)/changes.txt $(ECO_PICTURE_PNG) $(ECO_PICTURE_ZOOM) \
	  "srio_exerciser $(RESET_VARIANT) (release 1.2) against $(RESET_BASE) (release 1.1)"
