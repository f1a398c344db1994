# ----------------------------------------------------------------------------
# eco_config.mk  Synthesis settings for the late change's netlist
# ----------------------------------------------------------------------------
# The closed design's settings, with the patched copy of the RTL in place of
# rtl/. ECO_RTL is the folder that make eco-sources writes.

include $(dir $(DESIGN_CONFIG))config.mk

export ECO_RTL ?= $(PROJECT_ROOT)/build/eco/src/rtl

# Each source from the patched copy where it holds one, the package first
ECO_SOURCE_NAMES := $(sort $(notdir $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(ECO_RTL)/*.sv)))
ECO_SOURCES      := $(foreach name,$(ECO_SOURCE_NAMES), \
                      $(firstword $(wildcard $(ECO_RTL)/$(name)) $(PROJECT_ROOT)/rtl/$(name)))

export VERILOG_FILES = $(filter %/tiering_pkg.sv,$(ECO_SOURCES)) \
                       $(filter-out %/tiering_pkg.sv,$(ECO_SOURCES))
