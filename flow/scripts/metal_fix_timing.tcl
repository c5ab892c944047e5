# LIBRARIES AND DESIGN
# One corner a session, with the variant's own extraction.
foreach file $::env(TIMING_LIBERTY) {
  read_liberty $file
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# ENABLE PATH
set pin [get_pins $::env(TIMING_PIN)]
if {[llength $pin] != 1} {
  error "metal fix timing: no pin $::env(TIMING_PIN)"
}
set check [expr {$::env(TIMING_CHECK) eq "setup" ? "max" : "min"}]
set path [lindex [find_timing_paths -path_delay $check -to $pin] 0]
if {$path eq ""} {
  error "metal fix timing: no $::env(TIMING_CHECK) path ends at $::env(TIMING_PIN)"
}
puts [format "ENABLE %-6s %-5s %-5s slack %7.1f ps  %s -> %s" $::env(TIMING_LABEL) $::env(TIMING_CORNER) \
  $::env(TIMING_CHECK) [get_property $path slack] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]
report_checks -path_delay $check -to $pin -format full_clock_expanded -fields {input_pin slew cap net} -digits 1
