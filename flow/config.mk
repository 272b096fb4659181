# ------------------------------------------------------------------------------
# config.mk
# ORFS settings for galah_ec on IHP SG13G2
# ------------------------------------------------------------------------------

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = galah_ec
export DESIGN_NICKNAME = galah_ec
export PLATFORM        = ihp-sg13g2

export NUM_CORES = 8
export OR_SEED   = 7

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# The kit's fast SRAM corner is -55 C against the cells' -40 C
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/ihp/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Carry chains as Brent-Kung trees. The platform's Kogge-Stone map costs
# 4,900 more cells over the design's adders, and no adder needs its depth.
export SYNTH_OPERATIONS_ARGS = -top $(DESIGN_NAME)

export SDC_FILE   = $(PROJECT_DIR)/constraints/func.sdc
export GALAH_SDC  = $(SDC_FILE)

# The clock-gate wrapper needs sg13g2_slgcp_1, which the platform bars
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Synthesized standard-cell area without ABC buffers, from the first synthesis
export CELL_AREA_UM2  = 700000
export MACRO_AREA_UM2 = 2286239
export CORE_UTIL      = 0.52
export CORE_ASPECT    = 1.6

ROW_HEIGHT     = 3.78
SITE_WIDTH     = 0.48
MARGIN_X       = 9.60
MARGIN_Y       = 7.56

CORE_SIZE := $(shell awk -v c=$(CELL_AREA_UM2) -v m=$(MACRO_AREA_UM2) \
    -v u=$(CORE_UTIL) -v r=$(CORE_ASPECT) \
    -v rh=$(ROW_HEIGHT) -v sw=$(SITE_WIDTH) 'BEGIN { \
      a = (c + m) / u; w = sqrt(a * r); h = w / r; \
      h = int(h / rh + 0.5) * rh; w = int(w / sw + 0.5) * sw; \
      printf "%.3f %.3f", w, h }')
export CORE_WIDTH  = $(word 1,$(CORE_SIZE))
export CORE_HEIGHT = $(word 2,$(CORE_SIZE))
export CORE_AREA   = $(MARGIN_X) $(MARGIN_Y) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(MARGIN_X) + $(CORE_WIDTH), $(MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA    = 0 0 \
    $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(MARGIN_X) + $(CORE_WIDTH), 2 * $(MARGIN_Y) + $(CORE_HEIGHT) }')

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

# Bank halo on the pin edge, and the free strips at the ends of the channel
export BANK_PIN_HALO   = 20
export SRAM_HALO       = 15
export ROW_GAP         = 60
export WEST_STRIP      = 110
export EAST_STRIP      = 110
export SRAM_OFFSET     = 150

# Tie sharing is done after global placement
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_MAX_LOADS          = 8
export TIE_MACRO_BUFFER       = sg13g2_buf_2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY    = 0.60
export IO_PLACER_H      = Metal3
export IO_PLACER_V      = Metal2 Metal4
export PLACE_PINS_ARGS  = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/ties.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/fanout_trees.tcl

export SCAN_CHAINS_CORE         = 7

# Spare clusters on a grid over the placed logic, a square kept when global
# placement puts this many cells in it, and the bound on spares with ties
export SPARE_PITCH     = 300
export SPARE_MIN_CELLS = 300
export SPARE_MAX_CELLS = 350

# Scan enable and core reset trees, 8,400 loads each, at the kit's default
# fanout limit
export FANOUT_TREE_MAX_LOADS    = 8
export FANOUT_TREE_LEAF_BUFFER  = sg13g2_buf_4
export FANOUT_TREE_TRUNK_BUFFER = sg13g2_buf_8

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300
export CTS_SINK_BUFFER      = sg13g2_buf_8

# CTS_ARGS replaces the flow's own flags, so the settings above are repeated.
# Dummy loads are left out because they serve no register.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_buffer $(CTS_SINK_BUFFER) \
    -dont_use_dummy_load

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Macro clock pins are fed from the register tree this much earlier, through
# a buffer at the macro and a repeater beside any tap beyond the stub length
export MACRO_CLOCK_EARLY  = 0.5
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_CLOCK_REACH  = 1300
export MACRO_CLOCK_STUB   = 200
export MACRO_CLOCK_TRIALS = 8

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# Hold margins at macro inputs after the tree, and the setup slack that a
# delay cell there must leave
export MACRO_HOLD_SLOW        = 0.15
export MACRO_HOLD_FAST        = 0.10
export MACRO_HOLD_SETUP_FLOOR = 1.0

# Extraction was seen to add up to 1.5 times the placement estimate of an SRAM
# read-data load, against the macro's 64 fF limit
export CAP_MARGIN = 35

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
