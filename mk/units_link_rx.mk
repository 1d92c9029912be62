# UNIT TEST AND SYNTHESIS CHECK OF THE LINK RECEIVER

RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)

LINK_RX_BUILD   := $(UNITS_BUILD)/link_rx
LINK_RX_RTL     := $(RTL_DIR)/srio_pkg.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/link_rx.sv
LINK_RX_SOURCES := $(LINK_RX_RTL) tests/units/link_rx/link_rx_tb.sv

# Compile and run the bench: $(1) run name, $(2) extra options. Icarus notes on always_comb sensitivity go to
# the compile log, which is shown only on failure.
define link_rx_run
	@mkdir -p $(LINK_RX_BUILD)
	@iverilog -g2012 $(2) -s link_rx_tb -o $(LINK_RX_BUILD)/$(1).vvp $(LINK_RX_SOURCES) 2> $(LINK_RX_BUILD)/$(1).compile.log \
	  || { grep -v sorry $(LINK_RX_BUILD)/$(1).compile.log; echo "$(1): compile failed"; exit 1; }
	@set -o pipefail; vvp -n $(LINK_RX_BUILD)/$(1).vvp > $(LINK_RX_BUILD)/$(1).log
endef

.PHONY: test-link-rx test-link-rx-fault synth-link-rx

test-link-rx: test-link-rx-fault
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module link_rx $(LINK_RX_RTL)
	$(call link_rx_run,link_rx,)
	@cat $(LINK_RX_BUILD)/link_rx.log
	@! grep -q '^ERROR' $(LINK_RX_BUILD)/link_rx.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(LINK_RX_BUILD)/link_rx.log

# One expected word is altered, so the bench must report a failure.
test-link-rx-fault:
	$(call link_rx_run,link_rx_fault,-DINJECT_FAULT)
	@grep -q '^ERROR' $(LINK_RX_BUILD)/link_rx_fault.log \
	  || { echo "test-link-rx: an altered expected word passed, so the bench cannot be trusted"; exit 1; }
	@echo "test-link-rx: the altered expected word was caught"

# Generic synthesis of the receiver alone: cell count and no latches.
synth-link-rx:
	@mkdir -p $(LINK_RX_BUILD)
	yosys -q -l $(LINK_RX_BUILD)/synth.log -p "read_slang $(LINK_RX_RTL) --top link_rx; chformal -remove; \
	  synth -flatten -top link_rx; select -assert-none t:\$$dlatch t:\$$_DLATCH_*; \
	  tee -o $(LINK_RX_BUILD)/synth_stat.txt stat"
	@grep -E 'cells$$' $(LINK_RX_BUILD)/synth_stat.txt | head -1
