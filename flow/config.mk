# ============================================================================
# config.mk
# ORFS design configuration for squall_cfg
# ============================================================================

export DESIGN_NAME     = squall_cfg
export DESIGN_NICKNAME = squall_cfg
export PLATFORM        = asap7

export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(PROJECT_FLOW)/..)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
include $(PROJECT_FLOW)/sources.mk

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_FILES)

export SDC_FILE       = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/shift.sdc

# ORFS unsets SDC_FILE before the tree is built, so the hooks that source
# the constraints again read them under this name.
export FUNC_SDC_FILE  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives the flops and clock buffers, SLVT is for critical paths, and RVT
# is loaded because the port driver of the constraints is an RVT buffer.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeregfile_128x64

# sram_via.lef holds the grid's via onto the SRAM supply pins.
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PROJECT_FLOW)/sram_via.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The regfile ships no layout, so the merge must accept empty macro cells.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
export NUM_CORES ?= 4
export OR_SEED   ?= 17

# The per-stage metric reports take minutes at this size and are not used.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
include $(PROJECT_FLOW)/synth.mk
include $(PROJECT_FLOW)/floorplan.mk
include $(PROJECT_FLOW)/place.mk
include $(PROJECT_FLOW)/cts.mk
include $(PROJECT_FLOW)/route.mk
include $(PROJECT_FLOW)/final.mk
