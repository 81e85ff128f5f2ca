# Grackle-DPD flow settings for OpenROAD-flow-scripts
# The project's Makefile runs each stage through the ORFS Makefile with this file as DESIGN_CONFIG. Settings
# of each stage are in a file of their own, so that a change reruns that stage and those after it.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = grackle_dpd
export DESIGN_NICKNAME = grackle_dpd
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/grackle_dpd_flow.sdc
export GRACKLE_SDC = $(SDC_FILE)

# SRAM macros
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT comes first, so flops, ties and fill are LVT. SLVT is loaded for the clock tree and repair and kept out of
# synthesis by the synthesis stage's DONT_USE_CELLS.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)/synth.mk $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/finish.mk
