# The 900 MHz grade takes the strip's settings and hooks as they are, with its own constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))../spmv/config.mk

# CONSTRAINTS
export SDC_FILE = $(SPMV_ROOT)/constraints/spmv_900_func.sdc
export SPMV_FLOW_SDC = $(SPMV_ROOT)/constraints/spmv_900_func.sdc

# FLOORPLAN
# Every signal port takes release 1.0's place from a pin map written from its final DEF.
export MACRO_PLACEMENT_TCL = $(SPMV_ROOT)/flow/spmv_900/strip.tcl
export SPMV_PORT_TABLE = $(SPMV_ROOT)/flow/spmv_900/ports.tcl

# PLACEMENT
# Spare groups join the strip after its chains are stitched, each in the fence where it stands. Settings are
# release 1.2's (Floorplan of the strip, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(SPMV_ROOT)/flow/spmv_900/post_global_place.tcl
export SPARE_PLAN = $(SPMV_BUILD)/spares/plan.tcl
export SPARE_REPORT = $(SPMV_BUILD)/spares/groups.txt
export SPARE_GROUP_PREFIX = h
export SPARE_DENSE = u_hub.u_control.u_apb.* u_hub.u_control.u_apb.response* u_hub.u_control.u_check.* \
	u_hub.u_control.u_sequencer.* u_hub.u_request_xbar.gen_arbiter* u_west.* u_east.*
export SPARE_MACRO_CLEARANCE = 3.0
export SPARE_PIN_CLEARANCE = 6.0
export SPARE_PIN_MACROS = fakeram*
export SPARE_CHANNEL_WIDTH = 20.0
export SPARE_TAP_CLEARANCE = 0.3
export SPARE_WINDOW = 6.0
export SPARE_CLOCK = clk
