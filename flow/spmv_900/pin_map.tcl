# PIN MAP OF RELEASE 1.0
# The grade replaces the 800 MHz strip without a change to the chip's floorplan, so every signal port takes the
# place that release 1.0 gave it. place_ports.tcl finds a data port's place from the lane pin that the port reaches
# through the station logic, and the 1,111 ps netlist reaches another lane pin from res_valid.
source $::env(SPMV_PORT_TABLE)
set block [ord::get_db_block]

set mapped {}
foreach {name layer x y} $port_table {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin map: the port $name is not in the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set mapped $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $mapped [$bterm getName]]} {
    error "pin map: the port [$bterm getName] has no place in the map"
  }
}
puts "pin map: [dict size $mapped] ports placed as in release 1.0"
