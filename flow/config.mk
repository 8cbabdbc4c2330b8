FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = twill_fde
export DESIGN_NICKNAME = twill_fde

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl
export SDC_FILE = $(FLOW_DIR)/twill_fde.sdc
export TWILL_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7270
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 8

# macros, from the kit by path
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# corners: synthesis maps against the slow corner, repair sees both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan: explicit outline, macros and pins by query, scan swap before the grid
export DIE_AREA = 0 0 2580.48 1304.1
export CORE_AREA = 10.08 11.34 2570.4 1292.76
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export TWILL_FLOW = $(FLOW_DIR)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# clock tree: the kit's fanout limit of 8 binds the leaves, and a buffer every 300 um keeps the long branches short
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# The first branch points of the gate and SRAM tree fall on the middle SRAM row, and the builder's obstruction-aware
# mode can move one a millimetre away to a spot at equal wire length from the root (run r22). The points stay, and
# detailed placement moves their buffers just off the strip.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# global route: a diode beside each SRAM pin, which the macros' abstracts leave unjudged
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/macro_diodes.tcl

# finishing: fill without decaps, which would break Metal1 rules if placed before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
