# LANES, PORTS, TIES AND FENCES
set strip_flow [file dirname [info script]]
source $strip_flow/place_lanes.tcl
source $strip_flow/place_ports.tcl
source $strip_flow/channels.tcl
source $strip_flow/place_regions.tcl
