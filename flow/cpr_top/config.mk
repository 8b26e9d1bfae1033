# cpr_top flow settings

# Design
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
TILE_VIEWS ?= $(PROJECT_DIR)/build/cpr_tile/views
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export DESIGN_NAME = cpr_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)/top $(RTL_DIR)/lib
export SDC_FILE = $(PROJECT_DIR)/constraints/cpr_top/func.sdc
export FLOW_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_VIEWS)/cpr_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/cpr_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/cpr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/cpr_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/cpr_tile_typical.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export DIE_AREA = 0 0 351.918 428.49
export CORE_AREA = $(DIE_AREA)
export TOP_TILE_CHANNEL = 3.186
# Set the SRAM pin channel and the gap at the row's centre on the command
# line only for a trial in a work folder of its own, because the stages'
# stamps read this file, not the command line
# The odd SRAM's place rounds up to the site grid, so 11.9 gives 11.948 um
# and 12 would give 12.002 um, over the 12 um channel bound
export TOP_SRAM_CHANNEL ?= 11.9
export TOP_SRAM_GAP ?= 28.0
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cpr_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.3
export PDN_TCL = $(PROJECT_DIR)/flow/cpr_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/cpr_top/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.80
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/cpr_top/place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/post_place.tcl

# CTS
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cpr_top/clock.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cpr_top/clock_leaves.tcl
export HOLD_SLACK_MARGIN = 10
# Allow hold buffers up to 40% of the instances, twice the default, because
# the chains and the SRAM write data of the top need thousands.
export REPAIR_MAX_BUFFER_PERCENT = 40

# Routing
# The top runs its own global route stage, which repairs on the global
# route's parasitics (flow/cpr_top/global_route.tcl)
export SKIP_INCREMENTAL_REPAIR = 0
TILE_GDS ?= $(PROJECT_DIR)/build/cpr_tile/results/asap7/cpr_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cpr_top/final.tcl
# Finishing
# The top has no finishing step of its own beyond the final report hook above.
