# TIMING AT PLACEMENT
# Setup at the slow corner on placement parasitics, with the functional constraints, then the worst ends
# gathered by the lane's units, so that long paths go back to the owner of their RTL.
foreach file $::env(TIMING_LIBERTY) {
  read_liberty $file
}
read_db $::env(PLACE_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts "TIMING worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps"

# NEAR-CRITICAL ENDS BY UNIT
# Ends within a tenth of the period of failing, by the first level of their instance name; ports stand apart.
set period [get_property [get_clocks clk] period]
set near [expr {0.1 * $period}]
with_output_to_variable ends { report_checks -path_delay max -format end -group_path_count 100000 -slack_max $near }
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
foreach {unit entry} $units {
  lassign $entry slack end count
  puts [format "%-16s %9.1f %6d  %s" $unit $slack $count $end]
}

# WORST PATH OF EACH UNIT
foreach {unit entry} $units {
  puts "\nPATH of $unit"
  report_checks -path_delay max -to [lindex $entry 1] -format full -digits 1
}

# TARGET
# The placed lane may miss the period by at most 5%, scan flops, clock gates, derates and uncertainty included.
if {$worst < -0.05 * $period} {
  error "the worst slack of [format %.1f $worst] ps misses 5% of the [format %.0f $period] ps period"
}
puts "TIMING target met: the worst slack is within 5% of the period"
