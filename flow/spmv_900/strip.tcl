# LANES, PORTS, TIES AND FENCES
set grade_flow [file dirname [file normalize [info script]]]
set strip_flow [file normalize $grade_flow/../spmv]
source $strip_flow/place_lanes.tcl
source $strip_flow/place_ports.tcl
source $grade_flow/pin_map.tcl
source $strip_flow/channels.tcl
source $strip_flow/place_regions.tcl
