# CLOCK CONTROLLER AND FOUR-STATE SIMULATIONS

RTL_DIR         ?= rtl
UNITS_BUILD     ?= $(BUILD)
INFRA_BUILD     := $(UNITS_BUILD)/infra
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

OCC_SOURCES := tests/occ/occ_tb.sv tests/occ/occ_bench.sv $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/clock_gate.sv \
               $(RTL_DIR)/clock_mux.sv $(RTL_DIR)/occ.sv

.PHONY: occ-sim
occ-sim:
	$(call icarus_run,occ_sim,occ_tb,$(OCC_SOURCES) $(KIT_CELL_MODELS))

# FOUR-STATE RESET SIMULATION
# Icarus cannot elaborate the RTL, so the check runs on a netlist of FLOW_VARIANT, by default the routed one.
# Icarus runs the clock tree's buffers in zero time, so a flop's output could reach the next flop ahead of that
# flop's clock edge. The recipe writes a copy of the kit's cell models that delays every flop and latch output by
# 100 ps, as the scan shift simulation does.
# XPROP_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v runs the synthesized netlist instead. Its scan_out is tied low, since
# the chains are stitched after placement, so the shift phase passes there without testing anything.
# INJECT_FAULT=1 never asserts the ring reset, INJECT_SCAN_FAULT=1 shifts unknown bits into the longest chain,
# INJECT_RESET_FAULT=1 holds the link domain reset inside the block released through the link reset alone, and
# INJECT_RING_FAULT=1 holds the ring node's frame match (u_reg_ring.armed) low from the ring reset alone on.
XPROP_BUILD   ?= $(BUILD)/infra
XPROP_NETLIST ?= $(FLOW_RESULTS)/6_final.v
XPROP_CHAINS  ?= $(FLOW_RESULTS)/srio_exerciser.scan_chains
XPROP_CELLS    = $(INFRA_BUILD)/xprop_stdcell_delayed_q.v
XPROP_DEFINES  = -DFUNCTIONAL -DSCAN_CHAINS=\"$(XPROP_CHAINS)\" $(if $(INJECT_SCAN_FAULT),-DINJECT_SCAN_FAULT) \
                 $(if $(INJECT_RESET_FAULT),-DINJECT_RESET_FAULT) $(if $(INJECT_RING_FAULT),-DINJECT_RING_FAULT)
XPROP_SOURCES  = tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(KIT_CELL_DIR)/sg13g2_udp.v $(XPROP_CELLS) $(KIT_SRAM_MODELS)

# Delayed-Q cell models: $(1) run name
define xprop_cells
	@mkdir -p $(INFRA_BUILD)
	@awk '/^module /{cell = $$2} cell ~ /^sg13g2_(s?df|dl)/ {sub(/^[ \t]*buf \(Q/, "\tbuf #0.1 (Q")} {print}' \
	  $(KIT_CELL_DIR)/sg13g2_stdcell.v > $(XPROP_CELLS)
	@grep -q 'buf #0.1 (Q,' $(XPROP_CELLS) || { echo "$(1): no flop output delayed in $(XPROP_CELLS)"; exit 1; }
endef

.PHONY: xprop-sim
xprop-sim: INFRA_BUILD = $(XPROP_BUILD)
xprop-sim:
	@test -s $(XPROP_NETLIST) || { echo "xprop_sim: netlist $(XPROP_NETLIST) missing, build FLOW_VARIANT=$(FLOW_VARIANT) first"; exit 1; }
	@test -s $(XPROP_CHAINS) || { echo "xprop_sim: chain description $(XPROP_CHAINS) missing"; exit 1; }
	$(call xprop_cells,xprop_sim)
	$(call icarus_run,xprop_sim,xprop_tb,$(XPROP_DEFINES) $(XPROP_SOURCES))

# Each planted fault must fail the run for its own reason. The four runs go side by side, one thread each.
XPROP_SELFTEST = $(XPROP_BUILD)/xprop_selftest
XPROP_FAULTS   = "INJECT_FAULT host_in_ready unknown" "INJECT_SCAN_FAULT scan_out after the load unknown" \
                 "INJECT_RESET_FAULT phy_tx_data in link reset not zero" "INJECT_RING_FAULT ring frame not answered"

.PHONY: xprop-sim-selftest
xprop-sim-selftest:
	@mkdir -p $(XPROP_SELFTEST)
	@for case in $(XPROP_FAULTS); do \
	  fault=$${case%% *}; rm -f $(XPROP_SELFTEST)/$$fault.status; \
	  { $(MAKE) --no-print-directory xprop-sim $$fault=1 INFRA_BUILD=$(XPROP_SELFTEST)/$$fault \
	    > $(XPROP_SELFTEST)/$$fault.log 2>&1; echo $$? > $(XPROP_SELFTEST)/$$fault.status; } & \
	done; wait
	@failed=0; \
	for case in $(XPROP_FAULTS); do \
	  fault=$${case%% *}; reason=$${case#* }; \
	  if [ "$$(cat $(XPROP_SELFTEST)/$$fault.status 2>/dev/null)" = 0 ]; then \
	    echo "xprop-sim-selftest: $$fault passed"; failed=1; \
	  elif ! grep -q "$$reason" $(XPROP_SELFTEST)/$$fault.log; then \
	    echo "xprop-sim-selftest: $$fault failed without '$$reason'"; failed=1; \
	  else echo "xprop-sim-selftest: $$fault failed as it must"; fi; \
	done; \
	exit $$failed

# TRAFFIC STRAIGHT AFTER POWER-UP
# The script is loaded and started after the power-up reset alone, with no scan load, and the run names the first
# port seen unknown. The chain description is not read.

.PHONY: xprop-powerup
xprop-powerup: INFRA_BUILD = $(XPROP_BUILD)/powerup
xprop-powerup:
	@test -s $(XPROP_NETLIST) || { echo "xprop_powerup: netlist $(XPROP_NETLIST) missing, build FLOW_VARIANT=$(FLOW_VARIANT) first"; exit 1; }
	$(call xprop_cells,xprop_powerup)
	$(call icarus_run,xprop_powerup,xprop_tb,-DPOWERUP_TRAFFIC $(XPROP_DEFINES) $(XPROP_SOURCES))
