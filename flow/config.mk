# =============================================================================
# config.mk    ORFS synthesis settings for toyon_pcr
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = toyon_pcr
export DESIGN_NICKNAME = toyon_pcr
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/toyon_pcr_flow.sdc

export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------

SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# ABC maps against the slow corner, where the design must close.
export LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 7299

# The area script maps to faster logic than the delay script on this kit.
export ABC_AREA = 1

# Units stay separate modules so that cells carry their unit names.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
