# -----------------------------------------------------------------------------
# config.mk
# Engine top-level flow settings
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TOP_DIR                  := $(FLOW_DIR)/rob_top

export DESIGN_NAME        = rob_top
export DESIGN_NICKNAME    = rob_top
export SDC_FILE           = $(PROJECT_DIR)/constraints/rob_top_func.sdc

# -----------------------------------------------------------------------------
# Hardened slice
# -----------------------------------------------------------------------------

# The slice is read as a macro: its abstract and one timing model a corner.
# Synthesis still parses the slice's RTL, whose SRAMs it must know.
SLICE_RESULTS            ?= $(PROJECT_DIR)/build/flow/rob_slice/results/asap7/rob_slice/base
export SYNTH_BLACKBOXES   = rob_slice
export ADDITIONAL_LIBS    = $(SRAM_LIBS)
export ADDITIONAL_LEFS    = $(SLICE_RESULTS)/rob_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SLICE_RESULTS)/rob_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_RESULTS)/rob_slice_fast.lib
export ADDITIONAL_GDS     = $(SLICE_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# About 670 x 268 um (2.5:1), a whole number of sites and rows.
TOP_CORE_WIDTH           ?= 669.924
TOP_CORE_HEIGHT          ?= 267.3
TOP_MARGIN                = 0.54
export CORE_AREA          = $(TOP_MARGIN) $(TOP_MARGIN) \
                            $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) \
                            $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)
export DIE_AREA           = 0 0 \
                            $(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) \
                            $(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)

export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(TOP_DIR)/pins.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(SCAN_SWAP_TCL)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.55
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)
export SCAN_CHAINS         = 8

# The top's flops follow the slices' chains and end each chain near the
# scan ports on the west edge.
export SCAN_CHAIN_ORDER    = lanes
export SCAN_CHAIN_CLOCKS   = core_clk core_clk core_clk core_clk core_clk core_clk core_clk axil_clk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

include $(TOP_DIR)/tree.mk
