# SCRATCH DESIGN
# Read from the reconnected DEF. Only the routed nets' wiring leaves this session, and the database is not routed.
foreach file $::env(FIX_LEFS) {
  read_lef $file
}
read_def $::env(FIX_DEF)

set block [ord::get_db_block]
set routed [lmap line [split [string trim [read [open $::env(FIX_NETS)]]] \n] {
  expr {[lindex $line 0] eq "route" ? [lindex $line 1] : [continue]}
}]
foreach name $routed {
  if {[$block findNet $name] eq "NULL"} {
    error "metal fix: no net $name to route"
  }
}

# HELD NETS
# The router moves wires of other nets to make room, whatever their wire type. Every other net therefore becomes
# special, with each of its shapes as a special wire of the same size, so that it is an obstruction and nothing
# more.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal fix held: $held nets, $held_shapes shapes"

# ROUTE
set_routing_layers -signal $::env(FIX_ROUTING_LAYERS)
global_route -congestion_report_file $::env(FIX_CONGESTION)
detailed_route -output_drc $::env(FIX_DRC) -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "metal fix route: $markers markers"
write_def $::env(FIX_SCRATCH_DEF)

# WIRING OF THE ROUTED NETS
source [file join [file dirname [info script]] metal_fix_wire.tcl]
set out [open $::env(FIX_WIRES) w]
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal fix: $name has no wire after routing"
  }
  puts $out [list net $name]
  foreach item [wire_items $net] {
    puts $out $item
  }
}
close $out

if {$markers} {
  error "metal fix: the router left $markers markers"
}
