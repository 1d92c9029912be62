# UNIT TEST OF THE PACKET CHECKER, THE CAPTURE STORE AND THE HOST DRAIN

RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)

CHECKER_TEST_BUILD   := $(UNITS_BUILD)/checker/test
CHECKER_SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKER_TEST_SOURCES := $(RTL_DIR)/srio_pkg.sv $(RTL_DIR)/prbs31_word.sv $(RTL_DIR)/tid_table.sv \
                        $(RTL_DIR)/packet_checker.sv $(RTL_DIR)/sram_256x64.sv $(RTL_DIR)/capture_store.sv \
                        $(RTL_DIR)/host_if.sv \
                        $(CHECKER_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(CHECKER_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        tests/units/checker/packet_checker_tb.sv

# The kit SRAM model carries no timescale, and its timing block is left out by FUNCTIONAL.
CHECKER_VERILATOR_FLAGS := --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                           -Wno-TIMESCALEMOD

.PHONY: test-checker
test-checker:
	@mkdir -p $(CHECKER_TEST_BUILD)
	@verilator $(CHECKER_VERILATOR_FLAGS) --top-module packet_checker_tb -Mdir $(CHECKER_TEST_BUILD)/obj \
	  $(CHECKER_TEST_SOURCES) > $(CHECKER_TEST_BUILD)/compile.log 2>&1 \
	  || { grep '%Error' $(CHECKER_TEST_BUILD)/compile.log; echo "packet_checker: compile failed"; exit 1; }
	@$(CHECKER_TEST_BUILD)/obj/Vpacket_checker_tb +break_reference > $(CHECKER_TEST_BUILD)/broken.log 2>&1; \
	  if grep -q '^[0-9]* passed, 0 failed$$' $(CHECKER_TEST_BUILD)/broken.log; then \
	    echo "packet_checker: a spoiled reference passed, so the bench cannot be trusted"; exit 1; fi
	@set -o pipefail; timeout 300 $(CHECKER_TEST_BUILD)/obj/Vpacket_checker_tb | tee $(CHECKER_TEST_BUILD)/run.log
	@! grep -q '^ERROR\|Assertion failed' $(CHECKER_TEST_BUILD)/run.log || { echo "packet_checker: failed"; exit 1; }
	@grep -q '^[0-9]* passed, 0 failed$$' $(CHECKER_TEST_BUILD)/run.log || { echo "packet_checker: no passing summary"; exit 1; }
