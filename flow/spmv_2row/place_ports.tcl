source $::env(STRIP_TCL)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($unit)}]
set channel_bottom [lindex [dict get $strip_regions south_channel] 1]
set channel_top [lindex [dict get $strip_regions south_channel] 3]

# The nearest lane pin to a port, through the station logic: {layer y} or {}.
# Nets that touch another port (clocks, resets, scan enable) are not followed.
proc nearest_lane_pin {bterm depth} {
  set seen_nets [list [$bterm getNet]]
  set frontier [list [$bterm getNet]]
  set seen_insts {}
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set found {}
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend found [list [$inst getName] [[$iterm getMTerm] getName] $iterm]
          continue
        }
        if {[lsearch -exact $seen_insts $inst] >= 0} continue
        lappend seen_insts $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {[llength [$other_net getBTerms]] > 0} continue
          if {[lsearch -exact $seen_nets $other_net] >= 0} continue
          lappend seen_nets $other_net
          lappend next $other_net
        }
      }
    }
    if {[llength $found]} {
      set iterm [lindex [lsort -index 1 -dictionary $found] 0 2]
      set box [$iterm getBBox]
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      set unit [[ord::get_db_block] getDbUnitsPerMicron]
      return [list $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    }
    set frontier $next
  }
  return {}
}

# EDGES
# West: clocks, resets, load stream, APB, scan enable and scan inputs. East: result stream, check status, scan outputs.
set west_patterns {clk rst_n pclk presetn ld_* apb_* scan_en scan_in*}
set channel_patterns {clk rst_n pclk presetn scan_en scan_in* scan_out*}

# CLOCKS, RESETS AND SCAN
# These enter the channel between the rows straight from the edge. The clock trunks run east along it to the hub,
# and the trees of both rows start there.
set west_channel {}
set east_channel {}
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set channel 0
  foreach pattern $channel_patterns {
    if {[string match $pattern $name]} { set channel 1 }
  }
  if {!$channel} continue
  if {[string match scan_out* $name]} {
    lappend east_channel $name
  } else {
    lappend west_channel $name
  }
}
foreach {side names x} [list west $west_channel 0.0 east $east_channel $die_right] {
  set step [expr {($channel_top - $channel_bottom) / ([llength $names] + 1)}]
  set y [expr {$channel_bottom + $step}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# DATA PORTS
# Each port lies level with the lane pin that its station register or feedthrough serves, so that its wire runs
# straight. These are the far pins of L0 on the west edge and of L5 on the east edge, both in the north row. A
# data port that reaches no lane pin means the netlist no longer matches this floorplan.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact [concat $west_channel $east_channel] $name] >= 0} continue
  set x $die_right
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} { set x 0.0 }
  }
  set target [nearest_lane_pin $bterm $::env(PORT_TRACE_DEPTH)]
  if {![llength $target]} {
    error "the port $name reaches no lane pin through $::env(PORT_TRACE_DEPTH) cells"
  }
  lassign $target layer y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "placed [expr {[llength $west_channel] + [llength $east_channel]}] ports in the channel between the rows, $placed level with lane pins"
