LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
LANE_BUILD ?= $(PROJECT_ROOT)/build/spmv_lane

export DESIGN_NAME = spmv_lane
export DESIGN_NICKNAME = spmv_lane
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/spmv_lane.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/spmv_lane_func.sdc

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT serves the critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# FLOORPLAN
# Die, core, macro halos, slots, keep-outs and pins come from the floorplan generator's plan.
export LANE_PLAN = $(LANE_BUILD)/plan/plan.tcl
include $(LANE_BUILD)/plan/floorplan.mk
export FOOTPRINT_TCL = $(LANE_BUILD)/plan/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/macro_check.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/supply_check.tcl
