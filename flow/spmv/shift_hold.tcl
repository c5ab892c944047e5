# LIBRARIES AND DESIGN
# Both corners in one session, so that hold is repaired at the fast one without losing it at the slow one.
define_corners slow fast
foreach file $::env(HOLD_LIBERTY_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(HOLD_LIBERTY_FAST) {
  read_liberty -corner fast $file
}
read_db $::env(HOLD_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# SHIFT MODE
# Only this mode times hold between clk and pclk, which here are one tester clock. Scan paths that step
# between the two domains are repaired here, after the tree step's repair in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts [format "shift hold before: %.1f ps" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift hold after: %.1f ps" [sta::worst_slack -min]]
write_db $::env(HOLD_ODB)
