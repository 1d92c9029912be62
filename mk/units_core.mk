# UNIT TESTS OF THE SCRIPT ENGINE, SCRIPT STORE AND HOST INTERFACE

RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)

CORE_TEST_BUILD   := $(UNITS_BUILD)/core/test
CORE_SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE_TEST_SOURCES := $(RTL_DIR)/srio_pkg.sv $(RTL_DIR)/prbs31_word.sv $(RTL_DIR)/sram_256x64.sv \
                     $(RTL_DIR)/script_store.sv $(RTL_DIR)/host_if.sv $(RTL_DIR)/script_engine.sv \
                     $(CORE_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(CORE_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     tests/units/core/script_engine_tb.sv

# The kit SRAM model carries no timescale, and its timing block is left out by FUNCTIONAL.
CORE_VERILATOR_FLAGS := --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: test-core
test-core:
	@mkdir -p $(CORE_TEST_BUILD)
	@verilator $(CORE_VERILATOR_FLAGS) --top-module script_engine_tb -Mdir $(CORE_TEST_BUILD)/obj \
	  $(CORE_TEST_SOURCES) > $(CORE_TEST_BUILD)/compile.log 2>&1 \
	  || { grep '%Error' $(CORE_TEST_BUILD)/compile.log; echo "script_engine: compile failed"; exit 1; }
	@timeout 300 $(CORE_TEST_BUILD)/obj/Vscript_engine_tb +break_reference > $(CORE_TEST_BUILD)/broken.log 2>&1; \
	  if grep -q '^[0-9]* passed, 0 failed$$' $(CORE_TEST_BUILD)/broken.log; then \
	    echo "script_engine: a spoiled reference passed, so the bench cannot be trusted"; exit 1; fi
	@set -o pipefail; timeout 300 $(CORE_TEST_BUILD)/obj/Vscript_engine_tb | tee $(CORE_TEST_BUILD)/run.log
	@! grep -q '^ERROR\|Assertion failed' $(CORE_TEST_BUILD)/run.log || { echo "script_engine: failed"; exit 1; }
	@grep -q '^[0-9]* passed, 0 failed$$' $(CORE_TEST_BUILD)/run.log || { echo "script_engine: no passing summary"; exit 1; }
