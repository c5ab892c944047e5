# LANES, PORTS, TIES AND FENCES
set rows_flow [file dirname [file normalize [info script]]]
set strip_flow [file normalize $rows_flow/../spmv]
source $strip_flow/place_lanes.tcl
source $rows_flow/place_ports.tcl
source $rows_flow/channels.tcl
source $rows_flow/place_regions.tcl
