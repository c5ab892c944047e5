SPMV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SPMV_BUILD ?= $(SPMV_ROOT)/build/spmv
LANE_VIEWS ?= $(SPMV_ROOT)/build/spmv_lane/views

# DESIGN
export DESIGN_NAME = spmv
export DESIGN_NICKNAME = spmv
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(SPMV_BUILD)/synth/spmv.v
export SDC_FILE = $(SPMV_ROOT)/constraints/spmv_func.sdc

# LIBRARIES
# The slow corner alone is loaded up to placement. Flops and clock buffers take the first threshold.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LANE_VIEWS)/spmv_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/spmv_lane_slow.lib

# FLOORPLAN
# The die, the lane origins and the rows' halo come from flow/spmv/strip.toml and the lane's LEF, through
# flow/scripts/floorplan_top.py. Rows stay two rows clear of the lanes' north pins.
export STRIP_TCL = $(SPMV_BUILD)/floorplan/geometry.tcl
include $(SPMV_BUILD)/floorplan/geometry.mk
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACEMENT_TCL = $(SPMV_ROOT)/flow/spmv/strip.tcl
# A data port finds its lane pin through at most this many cells: station register, multiplexer and buffers.
export PORT_TRACE_DEPTH = 4

# SCAN
# Flops become scan flops after the floorplan, as in the lane, and are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(SPMV_ROOT)/flow/spmv_lane/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SPMV_ROOT)/flow/spmv/scan_stitch.tcl

# POWER
# The supply check is the lane's: every supply pin on its net and each net in one piece.
export PDN_TCL = $(SPMV_ROOT)/flow/spmv/pdn.tcl
export POST_PDN_TCL = $(SPMV_ROOT)/flow/spmv_lane/supply_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Ports are buffered with the floorplan, so that the buffers join the station fences.
export DONT_BUFFER_PORTS = 1
export PRE_DETAIL_PLACE_TCL = $(SPMV_ROOT)/flow/spmv/adopt_cells.tcl
# Global placement leaves the netlist alone, because the buffers that it adds land outside every fence. Repair
# follows in the resize step, whose buffers join the fence they stand in.
export GPL_KEEP_OVERFLOW = 0
export POST_DETAIL_PLACE_TCL = $(SPMV_ROOT)/flow/spmv/post_place.tcl

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
