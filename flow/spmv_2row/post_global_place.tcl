# SCAN, THEN SPARES
# The flow sources hooks inside a procedure, and the spare script's procedures share its variables, so it runs at
# the global level.
set rows_flow [file dirname [file normalize [info script]]]
source $rows_flow/../spmv/scan_stitch.tcl
uplevel #0 [list source $rows_flow/spare_groups.tcl]
