# Full rebuild to GDS, the sign-off command and the project's own checks beyond it.
.PHONY: signoff packages signoff-tools signoff-tools-selftest signoff-run chip-trial-checks own-sims own-signoff picture

# The released layout is RELEASE_VARIANT, the routed repair of the flow's run. Its hand-off views are written
# first, since sign-off's rebuilt check compares them with the committed ones. The release bars apply, at a
# pinned core count. SIGNOFF_ARGS passes other options, such as --record.
SIGNOFF_ARGS ?= -j 8 --release

# After the views, sign-off, the chip-level trial and the own checks run side by side. The own checks read
# sign-off's extraction as make handoff wrote it, the same files that sign-off's run writes again.
signoff: packages
	$(MAKE) --no-print-directory signoff-tools
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=$(RELEASE_VARIANT)
	$(MAKE) --no-print-directory -k -j 4 --output-sync=recurse signoff-run chip-trial-checks own-checks own-sims \
	  FLOW_VARIANT=$(RELEASE_VARIANT) OWN_SPEF_DIR=$(BUILD)/handoff_extraction/$(RELEASE_VARIANT)/parasitics

signoff-run:
	signoff run signoff/srio_exerciser.toml $(SIGNOFF_ARGS)

chip-trial-checks:
	status=0; \
	for target in chip-trial chip-trial-selftest; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

own-sims:
	status=0; \
	for target in occ-sim xprop-sim xprop-powerup fifo-reset-fanin fifo-reset-race model; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

own-signoff:
	status=0; \
	for target in own-checks own-sims; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# TOOLS
# The programs that come from Debian packages, as program:package, installed with apt-get where one is missing.
# PACKAGES_INSTALL=0 leaves the machine as it is, and the tool check then names what is missing.
DEBIAN_TOOLS     := rumur:rumur bc:bc patch:patch /usr/bin/time:time
PACKAGES_INSTALL ?= 1

packages:
	@need=""; \
	for pair in $(DEBIAN_TOOLS); do \
	  tool=$${pair%%:*}; package=$${pair#*:}; \
	  case $$tool in /*) test -x $$tool ;; *) command -v $$tool > /dev/null ;; esac || need="$$need $$package"; \
	done; \
	if [ -z "$$need" ]; then echo "packages: every Debian package present"; exit 0; fi; \
	if [ "$(PACKAGES_INSTALL)" != 1 ]; then echo "packages: not installing$$need (PACKAGES_INSTALL=$(PACKAGES_INSTALL))"; exit 0; fi; \
	if [ "$$(id -u)" = 0 ]; then sudo=""; \
	elif command -v sudo > /dev/null && sudo -n true 2> /dev/null; then sudo="sudo -n"; \
	else echo "packages: cannot install$$need without root; run apt-get install$$need as root"; exit 1; fi; \
	command -v apt-get > /dev/null || { echo "packages: no apt-get to install$$need"; exit 1; }; \
	echo "packages: installing$$need with apt-get"; \
	$$sudo env DEBIAN_FRONTEND=noninteractive apt-get update -qq \
	  && $$sudo env DEBIAN_FRONTEND=noninteractive apt-get install -y -qq$$need > /dev/null \
	  || { echo "packages: apt-get failed to install$$need"; exit 1; }

# Every program that the rebuild, sign-off and the project's checks call, looked for before the hours of the flow
SIGNOFF_TOOLS := signoff openroad sta yosys yosys-abc klayout magic verilator iverilog vvp rumur cc tclsh python3 \
                 git md5sum prlimit timeout bc patch

signoff-tools:
	@missing=""; \
	for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	test -x /usr/bin/time || missing="$$missing /usr/bin/time"; \
	python3 -c 'import tomllib' 2> /dev/null || missing="$$missing python3>=3.11"; \
	$(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null || missing="$$missing PYTHON_EXE(klayout)"; \
	test -f "$(FLOW_HOME)/Makefile" || missing="$$missing FLOW_HOME"; \
	test -d "$(PDK_ROOT)/ihp-sg13g2" || missing="$$missing PDK_ROOT/ihp-sg13g2"; \
	if [ -n "$$missing" ]; then echo "signoff: missing:$$missing"; exit 1; fi
	@echo "signoff: every tool found"

# A search path that holds every tool but rumur must fail on rumur alone. python3 is linked to its interpreter,
# since a version manager's shim finds it through the search path.
SIGNOFF_TOOLS_SELFTEST := $(BUILD)/signoff_tools_selftest

signoff-tools-selftest:
	@rm -rf $(SIGNOFF_TOOLS_SELFTEST) && mkdir -p $(SIGNOFF_TOOLS_SELFTEST)/bin
	@for tool in $(filter-out rumur python3,$(SIGNOFF_TOOLS)) make bash; do \
	  ln -s "$$(command -v $$tool)" $(SIGNOFF_TOOLS_SELFTEST)/bin/$$tool || exit 1; \
	done
	@ln -s "$$(python3 -c 'import sys; print(sys.executable)')" $(SIGNOFF_TOOLS_SELFTEST)/bin/python3
	@PATH=$(SIGNOFF_TOOLS_SELFTEST)/bin $(SIGNOFF_TOOLS_SELFTEST)/bin/make --no-print-directory signoff-tools \
	  > $(SIGNOFF_TOOLS_SELFTEST)/without_rumur.log 2>&1; status=$$?; cat $(SIGNOFF_TOOLS_SELFTEST)/without_rumur.log; \
	if [ $$status -eq 0 ]; then echo "signoff-tools-selftest: passed without rumur"; exit 1; fi; \
	grep -qx 'signoff: missing: rumur' $(SIGNOFF_TOOLS_SELFTEST)/without_rumur.log \
	  || { echo "signoff-tools-selftest: did not name rumur alone"; exit 1; }
	@echo "signoff-tools-selftest: the check failed without rumur, as it must"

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
