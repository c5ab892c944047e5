# The 900 MHz grade takes the lane's settings and hooks as they are, with its own constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))../spmv_lane/config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/spmv_lane_900_func.sdc
export LANE_FLOW_SDC = $(PROJECT_ROOT)/constraints/spmv_lane_900_func.sdc

# PLACEMENT
# Spare groups join the lane after its chains are stitched, so that no chain takes a spare flop. Settings are
# release 1.2's (Floorplan, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spmv_lane_900/post_global_place.tcl
export SPARE_PLAN = $(LANE_BUILD)/spares/plan.tcl
export SPARE_REPORT = $(LANE_BUILD)/spares/groups.txt
export SPARE_GROUP_PREFIX = g
export SPARE_DENSE = u_mac.* u_streamer.* u_gather_queue.* u_checksum.*
export SPARE_MACRO_CLEARANCE = 3.0
export SPARE_PIN_CLEARANCE = 6.0
export SPARE_PIN_MACROS = fakeram*
export SPARE_CHANNEL_WIDTH = 20.0
export SPARE_TAP_CLEARANCE = 0.3
export SPARE_WINDOW = 6.0
export SPARE_CLOCK = clk
