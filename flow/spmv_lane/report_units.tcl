# TIMING BY UNIT AFTER THE TREE
# Setup at one corner with the built tree, on placement parasitics with the clock on M5, or on a SPEF file. The
# worst end of each unit, then the named paths that the grade's closure follows.
foreach file $::env(REPORT_LIBERTY) {
  read_liberty $file
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_PARASITICS)
}
puts "TIMING worst slack [format %.1f [sta::worst_slack -max]] ps"

# WORST END OF EACH UNIT
# Ends within a third of the period, by the first level of their instance name; ports stand apart.
set period [get_property [get_clocks clk] period]
with_output_to_variable ends {
  report_checks -path_delay max -format end -group_path_count 100000 -slack_max [expr {$period / 3.0}]
}
set units {}
foreach line [split $ends \n] {
  if {![regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> end slack]} continue
  set unit [expr {[string match u_* $end] ? [lindex [split $end ./] 0] : "ports"}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack $end 0]
  }
  lassign [dict get $units $unit] unit_slack unit_end count
  if {$slack < $unit_slack} {
    set unit_slack $slack
    set unit_end $end
  }
  dict set units $unit [list $unit_slack $unit_end [incr count]]
}
puts [format "%-16s %9s %6s  %s" unit "worst ps" ends "worst end"]
foreach unit [lsort -command {apply {{a b} {upvar units units; expr {[lindex [dict get $units $a] 0] < [lindex [dict get $units $b] 0] ? -1 : 1}}}} [dict keys $units]] {
  lassign [dict get $units $unit] slack end count
  puts [format "UNIT %-16s %9.1f %6d  %s" $unit $slack $count $end]
}

# NAMED PATHS
# The row accumulator's loop and the gather queue's selection into the multiplier.
foreach {label from to} {
  accumulator_loop u_mac.sum_odd* u_mac.u_accumulator.stage1_sum*
  gather_to_multiplier u_gather_queue.mac_value* u_mac.u_multiplier.stage1_fraction*
} {
  set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to]]
  if {![llength $paths]} {
    error "no path from $from to $to"
  }
  puts [format "PATH %-22s %7.1f ps" $label [expr {1e12 * [[lindex $paths 0] slack]}]]
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded -digits 1
}
