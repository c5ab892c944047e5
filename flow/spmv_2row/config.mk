# The two-row derivative takes the strip's settings and hooks, with its own constraints, floorplan and clock trunks.
include $(dir $(lastword $(MAKEFILE_LIST)))../spmv/config.mk

# CONSTRAINTS
export SDC_FILE = $(SPMV_ROOT)/constraints/spmv_2row_func.sdc
export SPMV_FLOW_SDC = $(SPMV_ROOT)/constraints/spmv_2row_func.sdc

# FLOORPLAN
# The die, the lane origins of both rows and the regions come from flow/spmv_2row/rows.toml and the lane's LEF,
# through flow/scripts/floorplan_rows.py.
export MACRO_PLACEMENT_TCL = $(SPMV_ROOT)/flow/spmv_2row/rows.tcl

# PLACEMENT
# Spare groups join the top after its chains are stitched, each in the fence where it stands, with release 2.0's
# settings. The station columns hold 3.3 um of rows, so spare cells may come within 1.5 um of a lane there and in
# the hub, half a micron inside the fences' own halo. The derivative's copy of the group script spaces groups along
# those 270 um columns by the reach of a spare instead of a square grid, which put a group every 32.5 um and gave
# 31 groups, 2.14% of the top's cells, over the 2% that the specification allows.
export POST_GLOBAL_PLACE_TCL = $(SPMV_ROOT)/flow/spmv_2row/post_global_place.tcl
export SPARE_PLAN = $(SPMV_BUILD)/spares/plan.tcl
export SPARE_REPORT = $(SPMV_BUILD)/spares/groups.txt
export SPARE_GROUP_PREFIX = h
export SPARE_DENSE = u_hub.u_control.u_apb.* u_hub.u_control.u_apb.response* u_hub.u_control.u_check.* \
	u_hub.u_control.u_sequencer.* u_hub.u_request_xbar.gen_arbiter* u_west.* u_east.*
export SPARE_MACRO_CLEARANCE = 1.5
export SPARE_PIN_CLEARANCE = 6.0
export SPARE_PIN_MACROS = fakeram*
export SPARE_CHANNEL_WIDTH = 20.0
export SPARE_TAP_CLEARANCE = 0.3
export SPARE_WINDOW = 6.0
export SPARE_CLOCK = clk

# CLOCK TREE
# Trunks along the channel between the rows to a root over the hub, and a tree of equal branches in each row's
# channel.
export PRE_CTS_TCL = $(SPMV_ROOT)/flow/spmv_2row/cts_prepare.tcl
