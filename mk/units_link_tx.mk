# UNIT TEST AND SYNTHESIS CHECK OF THE LINK TRANSMITTER AND THE RETRY STORE

RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)

LINK_TX_BUILD    := $(UNITS_BUILD)/link_tx
LINK_TX_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LINK_TX_RTL      := $(RTL_DIR)/srio_pkg.sv $(RTL_DIR)/sram_256x64.sv $(RTL_DIR)/retry_store.sv $(RTL_DIR)/link_tx.sv
LINK_TX_MODELS   := $(LINK_TX_SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(LINK_TX_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LINK_TX_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LINK_TX_SRAM_LIB := $(LINK_TX_SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The kit SRAM model carries no timescale, and its timing block is left out by FUNCTIONAL.
LINK_TX_VERILATOR := verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-TIMESCALEMOD

.PHONY: test-link-tx synth-link-tx

test-link-tx:
	@mkdir -p $(LINK_TX_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module link_tx $(RTL_DIR)/srio_pkg.sv $(RTL_DIR)/link_tx.sv
	$(LINK_TX_VERILATOR) --top-module link_tx_tb -Mdir $(LINK_TX_BUILD)/obj $(LINK_TX_MODELS) $(LINK_TX_RTL) \
	  tests/units/link_tx/link_tx_tb.sv > $(LINK_TX_BUILD)/compile.log 2>&1 \
	  || { grep '%Error' $(LINK_TX_BUILD)/compile.log; echo "link_tx: compile failed"; exit 1; }
	@$(LINK_TX_BUILD)/obj/Vlink_tx_tb +break_reference > $(LINK_TX_BUILD)/broken.log 2>&1; \
	  if grep -q '^[0-9]* passed, 0 failed$$' $(LINK_TX_BUILD)/broken.log; then \
	    echo "link_tx: a spoiled reference passed, so the bench cannot be trusted"; exit 1; fi
	set -o pipefail; timeout 600 $(LINK_TX_BUILD)/obj/Vlink_tx_tb | tee $(LINK_TX_BUILD)/run.log
	! grep -q '^ERROR\|Assertion failed' $(LINK_TX_BUILD)/run.log
	grep -q '^[0-9]* passed, 0 failed$$' $(LINK_TX_BUILD)/run.log

# Mapped to the slow-corner library with the SRAM as a black box. Synthesis stops on any latch.
synth-link-tx:
	@mkdir -p $(LINK_TX_BUILD)
	for top in link_tx retry_store; do \
	  yosys -q -l $(LINK_TX_BUILD)/synth_$$top.log -p " \
	    read_liberty -lib $(LINK_TX_SRAM_LIB); \
	    read_slang $(LINK_TX_RTL) --top $$top; \
	    synth -flatten -top $$top; \
	    select -assert-none t:\$$_DLATCH* t:\$$dlatch*; \
	    dfflibmap -liberty $(LINK_TX_LIBERTY); \
	    abc -D 8000 -liberty $(LINK_TX_LIBERTY); \
	    opt_clean; \
	    tee -o $(LINK_TX_BUILD)/$$top.cells.txt stat -liberty $(LINK_TX_LIBERTY)" || exit 1; \
	  grep -E 'cells$$|Chip area' $(LINK_TX_BUILD)/$$top.cells.txt; \
	done
