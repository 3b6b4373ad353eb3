# Design
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = delta_prefetcher
export DESIGN_NICKNAME = delta_prefetcher
export PLATFORM = asap7
export NUM_CORES ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/delta_prefetcher.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/delta_prefetcher_flow.sdc

# Libraries and corners
MACRO_NAMES = fakeram_256x64 fakeram7_64x21 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# RVT and LVT at every stage, repairs and clock buffers included: no SLVT cell is used
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(FLOW_DIR)/outline.mk
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/region_release.tcl
export PLACE_DENSITY = 0.62
# Placement without timing-driven repair: that repair buffered the netlist early, with the cells still clumped,
# and kept 22% more area in buffers; repair after placement needs fewer (run r11).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing is repaired after the tree, once the macros hang on it and the port budgets follow it. The flow unsets
# SDC_FILE before that point, so the constraints travel under a name of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl

# Repair at both corners
# Sign-off's fast-corner hold reads about 3 ps below the flow's estimate after routing.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Final report and GDS
# The fakeregfile views come with no layout, so the merge must accept them as empty.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
