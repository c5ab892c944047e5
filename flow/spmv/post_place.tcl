# SUPPLIES AND TIMING AT PLACEMENT
set hooks [file dirname [info script]]
source $hooks/../spmv_lane/supply_check.tcl
source $hooks/report_place.tcl
