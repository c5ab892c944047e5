# LIBRARIES AND DESIGN
# One corner and one mode a session, as sign-off times them.
foreach file $::env(REPORT_LIBERTY) {
  read_liberty $file
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# Placed stages are estimated with the clock on M5, as the tree was built. Routed stages read the extraction.
if {$::env(REPORT_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_PARASITICS)
}

# SLACK
set label "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "TIMING %-11s setup %7.1f ps (total %8.1f), hold %6.1f ps (total %7.1f), %d slew, load or fanout faults" \
  $label $setup $setup_total $hold $hold_total $limit_faults]

# BY INTERFACE
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == spmv_lane"]]
foreach {name selection} [list \
  "from ports" [list -from [all_inputs]] \
  "to ports" [list -to [all_outputs]] \
  "into lanes" [list -to $lane_pins] \
  "out of lanes" [list -from $lane_pins] \
  "top registers" [list -from [all_registers] -to [all_registers]]] {
  foreach {check kind} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $check -sort_by_slack {*}$selection] 0]
    if {$path eq ""} continue
    puts [format "INTERFACE %-11s %-14s %-5s %7.1f ps  %s -> %s" $label $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# CLOCK
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1
