# CLOCK CONTROLLER AND FOUR-STATE SIMULATIONS

INFRA_BUILD     := $(BUILD)/infra
KIT_CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_CELL_MODELS := $(KIT_CELL_DIR)/sg13g2_udp.v $(KIT_CELL_DIR)/sg13g2_stdcell.v
KIT_SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_SRAM_MODELS := $(KIT_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
INFRA_DEFINES   := $(if $(INJECT_FAULT),-DINJECT_FAULT)

# Compile and run one Icarus testbench: $(1) run name, $(2) top module, $(3) options and sources.
# The kit models give many "sorry" notes on their timing blocks, so the compile log is shown only on failure.
define icarus_run
	@mkdir -p $(INFRA_BUILD)
	@iverilog -g2012 $(INFRA_DEFINES) -s $(2) -o $(INFRA_BUILD)/$(1).vvp $(3) 2> $(INFRA_BUILD)/$(1).compile.log \
	  || { grep -v 'sorry' $(INFRA_BUILD)/$(1).compile.log; echo "$(1): compile failed"; exit 1; }
	@set -o pipefail; vvp -n $(INFRA_BUILD)/$(1).vvp | tee $(INFRA_BUILD)/$(1).log
	@! grep -q '^ERROR' $(INFRA_BUILD)/$(1).log || { echo "$(1): assertion failed"; exit 1; }
	@grep -q '^[0-9]* passed, 0 failed$$' $(INFRA_BUILD)/$(1).log || { echo "$(1): no passing summary"; exit 1; }
endef

OCC_SOURCES := tests/occ/occ_tb.sv tests/occ/occ_bench.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/occ.sv

.PHONY: occ-sim
occ-sim:
	$(call icarus_run,occ_sim,occ_tb,$(OCC_SOURCES) $(KIT_CELL_MODELS))

# FOUR-STATE RESET SIMULATION
# Icarus cannot elaborate the RTL, so the check runs on the synthesized netlist of FLOW_VARIANT, where X also
# passes through the real gates. The routed netlist is avoided by default because its clock tree has no delay in
# Icarus and the kit's flops then race their own clock buffers.
XPROP_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: xprop-sim
xprop-sim:
	@test -s $(XPROP_NETLIST) || { echo "xprop_sim: netlist $(XPROP_NETLIST) missing, run make synth FLOW_VARIANT=$(FLOW_VARIANT)"; exit 1; }
	$(call icarus_run,xprop_sim,xprop_tb,-DFUNCTIONAL tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS))
