# PCS UNIT TESTS AND SYNTHESIS CHECK

RTL_DIR     ?= rtl
UNITS_BUILD ?= $(BUILD)

PCS_BUILD   := $(UNITS_BUILD)/pcs
PCS_TESTS   := $(ROOT)/tests/units/pcs
PCS_SOURCES := $(addprefix $(abspath $(RTL_DIR))/,srio_pkg.sv encoder_8b10b.sv decoder_8b10b.sv pcs_tx.sv pcs_rx.sv)
PCS_SEEDS   := 1 2 3
PCS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Testbenches build with -O0 because Verilator 5.046 loses updates made after a delay inside nested loops when
# it optimizes.
PCS_LINT      := verilator --lint-only -Wall -Wno-UNUSEDPARAM
PCS_VERILATOR := verilator --binary -O0 -j 2 --Mdir

.PHONY: test-pcs synth-pcs

test-pcs:
	mkdir -p $(PCS_BUILD)
	$(PCS_LINT) --top-module pcs_tx $(PCS_SOURCES)
	$(PCS_LINT) --top-module pcs_rx $(PCS_SOURCES)
	$(PCS_VERILATOR) $(PCS_BUILD)/codec_tb --top-module codec_tb $(PCS_SOURCES) $(PCS_TESTS)/codec_tb.sv \
	  > $(PCS_BUILD)/codec_tb.build.log
	$(PCS_BUILD)/codec_tb/Vcodec_tb > $(PCS_BUILD)/codec_tb.log
	grep -E '^(PASS|FAIL)' $(PCS_BUILD)/codec_tb.log
	grep -q '^PASS codec' $(PCS_BUILD)/codec_tb.log
	$(PCS_VERILATOR) $(PCS_BUILD)/pcs_link_tb --top-module pcs_link_tb $(PCS_SOURCES) $(PCS_TESTS)/pcs_link_tb.sv \
	  > $(PCS_BUILD)/pcs_link_tb.build.log
	for seed in $(PCS_SEEDS); do \
	  $(PCS_BUILD)/pcs_link_tb/Vpcs_link_tb +seed=$$seed > $(PCS_BUILD)/pcs_link_tb.$$seed.log; \
	  grep -E '^(PASS|FAIL)' $(PCS_BUILD)/pcs_link_tb.$$seed.log | tail -20; \
	  grep -q '^PASS pcs link' $(PCS_BUILD)/pcs_link_tb.$$seed.log || exit 1; \
	done

# Cell counts after mapping to the slow-corner library. Synthesis stops on any latch.
synth-pcs:
	mkdir -p $(PCS_BUILD)
	for top in pcs_tx pcs_rx; do \
	  yosys -q -l $(PCS_BUILD)/synth_$$top.log -p " \
	    read_slang $(PCS_SOURCES) --top $$top; \
	    synth -flatten -top $$top; \
	    select -assert-none t:\$$_DLATCH* t:\$$dlatch*; \
	    dfflibmap -liberty $(PCS_LIBERTY); \
	    abc -D 8000 -liberty $(PCS_LIBERTY); \
	    opt_clean; \
	    tee -o $(PCS_BUILD)/$$top.cells.txt stat -liberty $(PCS_LIBERTY); \
	    write_verilog -noattr $(PCS_BUILD)/$$top.v" || exit 1; \
	  grep -E 'cells$$|Chip area' $(PCS_BUILD)/$$top.cells.txt; \
	done
