# ------------------------------------------------------------------------------
# config.mk
# ORFS synthesis of galah_ec on sky130hd
# ------------------------------------------------------------------------------

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME     = galah_ec
export DESIGN_NICKNAME = galah_ec
export PLATFORM        = sky130hd

export WORK_HOME = $(PROJECT_DIR)/build/sky130
export NUM_CORES = 4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The sky130 SRAM macros come with typical Liberty only
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_CELLS = sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_TT_1p8V_25C.lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Same front end and hierarchy as the IHP build, so that module and register
# names match between the kits for the equivalence check
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/sky130/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

export SDC_FILE = $(PROJECT_DIR)/constraints/galah_ec_sky130.sdc
