# LIBRARIES AND DESIGN
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
  read_db $::env(CHECK_DESIGN)
} else {
  foreach file $::env(CHECK_LEFS) {
    read_lef $file
  }
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
}

# NAMES THAT MATCH NOTHING
# Each query of the constraints is watched, and one that finds nothing is a fault of the constraints.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unwatched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unwatched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      set caller [info frame -1]
      set place [expr {[dict exists $caller file] ? "[dict get $caller file]:[dict get $caller line]: " : ""}]
      lappend ::unmatched "${place}COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }

set faults 0
if {[llength $unmatched]} {
  puts "Constraints: [llength $unmatched] queries match nothing"
  puts "  [join $unmatched "\n  "]"
  incr faults
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  puts "Constraints: $count unconstrained endpoints"
  puts [string trim $unconstrained]
  incr faults
}
if {$faults} {
  error "the constraints $::env(CHECK_SDC) fail their check"
}
puts "Constraints: $::env(CHECK_SDC) matches every name and leaves no endpoint unconstrained"
