# cpr_tile flow settings

# Design
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
export DESIGN_NAME = cpr_tile
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/tile/*.sv))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)/tile $(RTL_DIR)/lib
export SDC_FILE = $(PROJECT_DIR)/constraints/cpr_tile/func.sdc
export FLOW_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export DIE_AREA = 0 0 85.05 170.1
export CORE_AREA = 1.08 1.08 83.97 169.02
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cpr_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/cpr_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/cpr_tile/place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/post_place.tcl

# CTS
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cpr_tile/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cpr_tile/clock_repair.tcl
export HOLD_SLACK_MARGIN = 20
# Repair setup to 20 ps above zero after the tree and at global route,
# because the root clock gates at the pins spread the branches over 60 ps
# and a seed CORDIC path between two of them ended 2.8 ps short after
# routing when it was repaired to zero.
export SETUP_SLACK_MARGIN = 20

# Routing
export SKIP_INCREMENTAL_REPAIR = 0
# Finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cpr_tile/final.tcl
