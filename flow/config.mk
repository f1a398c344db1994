# ----------------------------------------------------------------------------
# config.mk  Synthesis settings for the tiering engine
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = tiering_engine
export DESIGN_NICKNAME = tiering_engine
export PLATFORM        = asap7

export PROJECT_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES  = $(PROJECT_ROOT)/rtl/tiering_pkg.sv \
                        $(filter-out %/tiering_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros, black boxes with the kit's views
# ----------------------------------------------------------------------------
MACROS = fakeram7_2048x39 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# DONT_USE_CELLS is set on make's command line, because the platform
# overwrites it: the stock list plus DFFHQx4, which has no scan twin.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders are left to ABC's delay script instead of the stock FA/HA map,
# which maps for area and is slow at 1 GHz on the ASAP7 kit.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0

# Register arrays written entry by entry keep their entries' names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

export NUM_CORES = 8
