# -----------------------------------------------------------------------------
# config.mk
# Reorder slice flow settings
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SLICE_DIR                := $(FLOW_DIR)/rob_slice

export DESIGN_NAME        = rob_slice
export DESIGN_NICKNAME    = rob_slice
export SDC_FILE           = $(PROJECT_DIR)/constraints/rob_slice_func.sdc

export ADDITIONAL_LEFS    = $(SRAM_LEFS)
export ADDITIONAL_LIBS    = $(SRAM_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline at 52% starting utilization: 3686 um2 of SRAMs and about
# 3,800 um2 of synthesized cells at INGRESS_DEPTH 8 over 69.12 x 208.44 um.
# The core is a whole
# number of sites and rows; its two-row margin keeps the edge rails inside
# the die, where they get their vias.
SLICE_CORE_WIDTH         ?= 69.12
SLICE_CORE_HEIGHT        ?= 208.44
SLICE_MARGIN              = 0.54
export CORE_AREA          = $(SLICE_MARGIN) $(SLICE_MARGIN) \
                            $(shell echo "$(SLICE_MARGIN) + $(SLICE_CORE_WIDTH)" | bc) \
                            $(shell echo "$(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT)" | bc)
export DIE_AREA           = 0 0 \
                            $(shell echo "2 * $(SLICE_MARGIN) + $(SLICE_CORE_WIDTH)" | bc) \
                            $(shell echo "2 * $(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT)" | bc)

export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(SLICE_DIR)/pins.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(SCAN_SWAP_TCL)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.55
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)
export SCAN_CHAINS         = 4
