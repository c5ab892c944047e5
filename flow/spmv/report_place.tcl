# TIMING AT PLACEMENT
# Clocks are still ideal. The timer takes the insertion delay in a lane's view off the ideal arrival at its clock
# pin, so the lanes' registers meet the top's at the ideal edge, as the balanced tree will make them.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_place_wns.txt
report_tns >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# WORST SLACK BY INTERFACE
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == spmv_lane"]]
set summary [open $reports/3_place_interfaces.txt w]
foreach {label selection} [list \
  "from ports" [list -from [all_inputs]] \
  "to ports" [list -to [all_outputs]] \
  "top into lanes" [list -to $lane_pins] \
  "lanes into top" [list -from $lane_pins] \
  "top registers" [list -from [all_registers] -to [all_registers]]] {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$selection] 0]
  if {$path eq ""} {
    puts $summary [format "%-20s no path" $label]
    continue
  }
  puts $summary [format "%-20s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
