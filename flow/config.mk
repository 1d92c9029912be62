export DESIGN_NAME     = srio_exerciser
export DESIGN_NICKNAME = srio_exerciser
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM        := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR     = $(FLOW_HOME)/platforms/ihp-sg13g2

# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops the resizer
# (RSZ-0169). The flow reads run-time copies with 0.064 pF, the 64 fF that the figure meant, made by mk/flow.mk.
SRAM_VIEWS   = $(WORK_HOME)/views

# SOURCES AND VIEWS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS     = 1

# FLOORPLAN
# The die is 1.1 times as wide as it is high and sized for 53% utilization, counted as standard cells after
# scan replacement plus the eight SRAMs over the core less the part of the 400 um keep-out that lies inside it
# (369.76 x 369.76 um with the 30.24 um margin). The frozen RTL gives 1,206,039 um2 of cells at the floorplan
# and the SRAMs take 745,444 um2, so the core needs 1,951,483 / 0.53 + 136,722 = 3,818,766 um2, and
# (1.1 H - 60.48) (H - 60.48) = 3,818,766 gives a die 1,920.95 um high. The core is rounded to 492 rows
# (1,859.76 um) and to the site count nearest 53%, 4,278 sites (2,053.44 um) for 52.998%. The margin of
# 30.24 um holds the core ring. The outline is kept for later RTL: the repaired RTL gives 1,206,561 um2 and
# 53.01%, inside the 0.02 points that make own-utilization allows.
export DIE_AREA  = 0 0 2113.92 1920.24
export CORE_AREA = 30.24 30.24 2083.68 1890.00
export PLACE_SITE = CoreSite

export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# CLOCK TREE
# clock_trunk.tcl builds each fast domain's trunk from its controller's mux to taps at the centres of groups of
# sinks and adds the taps to CTS_ARGS, so the tree builder works below the taps only. CTS_ARGS replaces the
# cluster size and buffer distance settings, so they are given here as flags.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 250
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SRIO_SDC_FILE          = $(SDC_FILE)
# The SRAMs' input hold (1.0 ns at the slow corner) lost up to 0.15 ns from global to detailed route on the
# second layout. A margin of 0.1 ns put so many hold buffers into the channels that global routing overflowed,
# so hold is repaired with 0.05 ns to spare.
export HOLD_SLACK_MARGIN      = 0.05

# REPAIR
# The read registers beside the retry macros drive 784 um to the bank mux. Estimated at global route their
# nets stayed under the 300 fF limit and came out at up to 450 fF once routed, so slew and capacitance are
# repaired with a margin. Buffer removal in timing repair joined loads up to a fanout of 13 (limit 8).
export CAP_MARGIN          = 30
export SLEW_MARGIN         = 20
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# FINISHING
# Decap cells placed as fill after routing break Metal1 spacing, so only the plain fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
