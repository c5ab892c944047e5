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

# CORNERS
# Repair after the clock tree works on the slow and the fast corner together. The memories have a typical view
# only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read again with the built tree, so that
# the port budgets count from the registers' real mean arrival. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/spmv_lane_func.sdc
export PRE_CTS_TCL = $(LANE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl
# Repair aims above zero by what the estimates before extraction missed by in trial runs (ps).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# Cells that the hook puts beside each memory input pin and on each feedthrough.
export LANE_MEMORY_INPUT_BUFFER = BUFx2_ASAP7_75t_L
export LANE_FEEDTHROUGH_BUFFER = BUFx4_ASAP7_75t_L

# GLOBAL ROUTE
# The layer capacities are set before global routing, not with the floorplan, where the placer would read them.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/route_layers.tcl
