source $::env(STRIP_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLOCK WIRES
# Clock wires are estimated as M5 (19 ohm/um), not by the platform's clock figure of 51 ohm/um, since the tree
# is routed on M4 to M7.
set_wire_rc -clock -layer M5

# FENCES
# From the tree on, the fences only hold their own cells. Tree and repair buffers join no group, and in
# exclusive fences legalization would push every one of them out into the channels, far from its loads.
set inclusive 0
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
  incr inclusive
}
puts "fences: $inclusive regions made inclusive"

# CHANNEL TIES
# The tie cell of a channel holds its 59 lane inputs (6 fF each) through one wire 140 um long, and its slew of
# 2 ns broke the lanes' input limit of 315 ps at every pin. One buffer in its place still gave 1.5 ns, and
# groups of eight inputs behind a buffer each still missed by up to 85 ps at the foot of the channel, where the
# wire's own resistance dominates. Each input therefore gets its own buffer beside the tie cell.
set tie_buffer [[ord::get_db] findMaster $::env(SPMV_TIE_BUFFER)]
set group_size $::env(SPMV_TIE_GROUP)
set buffered 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    set on_lanes [lmap load $loads { expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]} }]
    if {[llength $loads] <= $group_size || [llength $on_lanes] != [llength $loads]} continue
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [$b getAvgXY] 2] - [lindex [$a getAvgXY] 2] > 0 ? 1 : -1}
    }}} $loads]
    $net setDoNotTouch 0
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set cell [odb::dbInst_create $block $tie_buffer "tie_buffer_$buffered"]
      set driven [odb::dbNet_create $block "tie_buffer_${buffered}_net"]
      foreach load [lrange $loads $first [expr {$first + $group_size - 1}]] {
        $load disconnect
        $load connect $driven
      }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $driven
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      $driven setDoNotTouch 1
      $cell setDoNotTouch 1
      incr buffered
    }
    $net setDoNotTouch 1
  }
}
puts "ties: $buffered buffers on tie nets"

# TRUNKS
# Both clocks run from their west ports along the channel between the rows to the hub. There clk turns north to a
# root halfway between the two rows' channels, and from the root one branch runs to each row's channel over the
# hub, so that both rows see the same trunk. In each channel a binary tree of equal branches ends in four taps,
# one over each lane of the row. The tree builder then works below the taps and balances across them. The trunks
# are kept from the tree builder and from repair, which put small buffers into them.
set master [[ord::get_db] findMaster $::env(SPMV_TRUNK_BUFFER)]
set step $::env(SPMV_TRUNK_STEP)
set ::trunk_cells {}
set ::trunk_nets {}

# Repeaters from net to (to_x, to_y) along a straight line, evenly spaced and at most step apart. Returns the last
# net.
proc repeat_to {block master net from_x from_y to_x to_y step name} {
  set unit [$block getDbUnitsPerMicron]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / $count}]
    set cell [odb::dbInst_create $block $master "${name}_$index"]
    set driven [odb::dbNet_create $block "${name}_net$index"]
    $driven setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $driven
    $cell setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $cell setPlacementStatus PLACED
    lappend ::trunk_cells [$cell getName]
    lappend ::trunk_nets [$net getName]
    set net $driven
  }
  return $net
}

# Moves each sink to the nearest tap. Taps are {x y net} triples.
proc spread_sinks {sinks taps unit} {
  set moved [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set distance inf
    foreach tap $taps {
      lassign $tap x y tap_net
      set here [expr {abs($x - $pin_x / double($unit)) + abs($y - $pin_y / double($unit))}]
      if {$here < $distance} {
        set distance $here
        set nearest $tap_net
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    dict incr moved [$nearest getName]
  }
  return $moved
}

# TAPS
# The lanes' centres, in the order of the row's tree: the west pair, then the east pair.
set lane_width [lindex $strip_lane_size 0]
set lane_x {}
foreach lane {u_lane2 u_lane3 u_lane6 u_lane7} {
  lappend lane_x [expr {[lindex [dict get $strip_lanes $lane] 0] + $lane_width / 2}]
}
lassign [dict get $strip_regions hub] hub_x0 hub_y0 hub_x1 hub_y1
set hub_x [expr {($hub_x0 + $hub_x1) / 2}]
set south_y [expr {[lindex [dict get $strip_regions south_channel] 1] + 2.7}]
set north_y [expr {[lindex [dict get $strip_regions north_channel] 1] + 2.7}]
set root_y [expr {($south_y + $north_y) / 2}]

set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set net [repeat_to $block $master $port_net 1.0 $south_y $hub_x $south_y $step clock_trunk]
set root [repeat_to $block $master $net $hub_x $south_y $hub_x $root_y $step clock_riser]
set taps {}
foreach {row y} [list south $south_y north $north_y] {
  set row_net [repeat_to $block $master $root $hub_x $root_y $hub_x $y $step clock_${row}_riser]
  foreach {pair first second} [list west [lindex $lane_x 0] [lindex $lane_x 1] east [lindex $lane_x 2] [lindex $lane_x 3]] {
    set middle [expr {($first + $second) / 2}]
    set pair_net [repeat_to $block $master $row_net $hub_x $y $middle $y $step clock_${row}_$pair]
    foreach x [list $first $second] {
      lappend taps [list $x $y [repeat_to $block $master $pair_net $middle $y $x $y $step \
        [format "clock_%s_%s_%d" $row $pair [expr {int($x)}]]]]
    }
  }
}
# Each station's registers all take the north row's tap at their end, beside L0 or L5, whose far pins and ports
# they serve. Split between the two rows' taps by distance, 15 of the west station's registers fell on the south
# tap, whose few sinks gave it a shallower subtree, and they were clocked 80 ps ahead of the other port registers
# at sign-off, over its 55.6 ps bound.
set station_taps [dict create u_west.* [lindex $taps 4] u_east.* [lindex $taps 7]]
set others {}
dict for {pattern tap} $station_taps {
  set members {}
  foreach iterm $sinks {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      lappend members $iterm
    }
  }
  dict for {net count} [spread_sinks $members [list $tap] $unit] {
    puts "clk tap $net: $count sinks of $pattern"
  }
}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {![string match u_west.* $name] && ![string match u_east.* $name]} {
    lappend others $iterm
  }
}
dict for {net count} [spread_sinks $others $taps $unit] {
  puts "clk tap $net: $count sinks"
}

# pclk follows clk's trunk to the hub, where its registers stand. In shift mode both clocks are one tester clock,
# and the chains and crossings between them are timed, hold included, so the tree step's closing hook delays pclk
# to the hub's clk registers.
set apb_y [expr {$south_y + 1.08}]
set net [[$block findBTerm pclk] getNet]
set sinks [$net getITerms]
set net [repeat_to $block $master $net 1.0 $apb_y $hub_x $apb_y $step apb_clock_trunk]
spread_sinks $sinks [list [list $hub_x $apb_y $net]] $unit
set ::apb_clock_tap [$net getName]
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets [lsort -unique $::trunk_nets]]
global_connect
puts "clock trunks: [llength $::trunk_cells] repeaters"
