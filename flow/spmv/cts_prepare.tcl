source $::env(STRIP_TCL)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLOCK WIRES
# Clock wires are estimated as M5 (19 ohm/um), not by the platform's clock figure of 51 ohm/um, since the tree
# is routed on M4 to M7.
set_wire_rc -clock -layer M5

# FENCES
# From the tree on, the fences only hold their own cells. Tree and repair buffers join no group, and in
# exclusive fences legalization would push every one of them out into the north channel, far from its loads.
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
# Both clocks run from their west ports along the north channel to the middle of the strip, and clk goes on
# from there as a binary tree of equal branches to eight taps, one over each lane. The tree builder then works
# below the taps and balances across them. Left to itself, it drove 430 um of its first level from one buffer,
# with a slew of 500 ps, and spread the registers over 390 ps. The trunks are kept from the tree builder and
# from repair, which put small buffers into them.
set master [[ord::get_db] findMaster $::env(SPMV_TRUNK_BUFFER)]
set step $::env(SPMV_TRUNK_STEP)
set channel_bottom [lindex [dict get $strip_regions north_channel] 1]
set ::trunk_cells {}
set ::trunk_nets {}

# Repeaters from net to x, evenly spaced and at most step apart. Returns the last net.
proc repeat_to {block master net from_x to_x y step name} {
  set unit [$block getDbUnitsPerMicron]
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $step - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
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

# Moves each sink to the tap nearest to it along the strip. Taps are {x net} pairs.
proc spread_sinks {sinks taps unit} {
  set moved [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set distance inf
    foreach tap $taps {
      lassign $tap x tap_net
      if {abs($x - $pin_x / double($unit)) < $distance} {
        set distance [expr {abs($x - $pin_x / double($unit))}]
        set nearest $tap_net
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    dict incr moved [$nearest getName]
  }
  return $moved
}

set width [expr {[[$block getDieArea] xMax] / double($unit)}]
set middle [expr {$width / 2}]
set clock_y [expr {$channel_bottom + 2.7}]
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set taps [list [list $middle [repeat_to $block $master $port_net 1.0 $middle $clock_y $step clock_trunk]]]
for {set level 1} {$level <= 3} {incr level} {
  set offset [expr {$width / pow(2, $level + 1)}]
  set next {}
  foreach tap $taps {
    lassign $tap x net
    foreach side {-1 1} {
      set child [expr {$x + $side * $offset}]
      lappend next [list $child [repeat_to $block $master $net $x $child $clock_y $step \
        [format "clock_branch_%d_%d" $level [expr {int($child)}]]]]
    }
  }
  set taps $next
}
dict for {net count} [spread_sinks $sinks $taps $unit] {
  puts "clk tap $net: $count sinks"
}

# pclk follows clk's way to the first branch point west of the middle and then runs straight to the tap over
# L3, beside the hub. In shift mode both clocks are one tester clock, and the chains and crossings between them
# are timed, hold included, so the tree step's closing hook delays pclk to the hub's clk registers.
set apb_y [expr {$channel_bottom + 3.78}]
set net [[$block findBTerm pclk] getNet]
set sinks [$net getITerms]
set x 1.0
set hub_tap [expr {$middle - $width / 4 + $width / 8 + $width / 16}]
foreach {target name} [list $middle apb_clock_trunk [expr {$middle - $width / 4}] apb_clock_branch_1 \
  $hub_tap apb_clock_branch_2] {
  set net [repeat_to $block $master $net $x $target $apb_y $step $name]
  set x $target
}
spread_sinks $sinks [list [list $x $net]] $unit
set ::apb_clock_tap [$net getName]
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets [lsort -unique $::trunk_nets]]
global_connect
puts "clock trunks: [llength $::trunk_cells] repeaters"
