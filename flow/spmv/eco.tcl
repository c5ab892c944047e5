source [file join [file dirname [info script]] eco_setup.tcl]

# The router keeps the released wires, and takes its guides again only for nets whose pins change.
global_route -start_incremental

set start_cells {}
set stream [open $::env(ECO_START_STATE) w]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {![string match FILLER_* [$inst getName]]} {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
close $stream

# PATCH
# The generated plan names new cells and nets, and reaches existing nets through the pins of registers, lanes and
# ports, whose names are those of synthesis.
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
set new_cells {}
set new_flops {}
set clock_pins {}
set cut_nets {}
set reconnected {}

# Brackets in a register's name are escaped in the database, as the flow's netlist reader stores them.
proc eco_instance {name master} {
  global db block scan_twins new_cells new_flops
  set name [string map {[ \\[ ] \\]} $name]
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_cells $inst
  if {[string match SDF* $master]} {
    lappend new_flops $inst
  }
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_new_net {name} {
  global block
  return [$block findNet $name]
}

proc eco_pin_net {name pin} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return $net
}

# An input port's own buffer is kept ahead of new loads.
proc eco_port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc eco_connect {name pin net} {
  global block
  [[$block findInst $name] findITerm $pin] connect $net
}

proc eco_clock {name pin net} {
  global clock_pins
  lappend clock_pins [list $name $pin $net]
}

proc eco_reconnect {name pin net} {
  global block cut_nets reconnected
  set iterm [[$block findInst $name] findITerm $pin]
  lappend cut_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend reconnected "$name/$pin"
}

source $::env(ECO_PLAN)
puts $report "cells_added_by_plan [llength $new_cells]"
puts $report "flops_added [llength $new_flops]"
puts $report "pins_reconnected [llength $reconnected]"

# DEAD LOGIC
# Cells of the released cones that now drive nothing are removed, down to the first cell that still has a load.
set removed {}
set nets $cut_nets
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend next $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $next]
}
puts $report "cells_removed_dead [llength $removed]"
foreach name $removed {
  puts $report "removed $name"
}

# PLACEMENT
# New cells start at the mean of the pins they join, and the fillers in a window around them give way.
set anchor_sum {0 0}
set anchors 0
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[dict exists $start_cells [$cell getName]] && ![$cell isBlock]} {
        lappend points [location $cell]
      }
    }
  }
  if {[llength $points]} {
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set spot [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    dict set spots $inst $spot
    set anchor_sum [list [expr {[lindex $anchor_sum 0] + [lindex $spot 0]}] [expr {[lindex $anchor_sum 1] + [lindex $spot 1]}]]
    incr anchors
  }
}
set centre [list [expr {[lindex $anchor_sum 0] / $anchors}] [expr {[lindex $anchor_sum 1] / $anchors}]]
foreach inst $new_cells {
  if {![dict exists $spots $inst]} {
    dict set spots $inst $centre
  }
}

# The hub's fence, which every new cell joins.
set hub_group [[$block findInst $::env(ECO_ANCHOR)] getGroup]
set hub_box [lindex [[$hub_group getRegion] getBoundaries] 0]

set needed 0
foreach inst $new_cells {
  set needed [expr {$needed + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set half [expr {round(4.0 * $unit)}]
while {1} {
  set window [list [expr {max([lindex $centre 0] - $half, [$hub_box xMin])}] \
    [expr {max([lindex $centre 1] - $half, [$hub_box yMin])}] \
    [expr {min([lindex $centre 0] + $half, [$hub_box xMax])}] \
    [expr {min([lindex $centre 1] + $half, [$hub_box yMax])}]]
  set fillers {}
  set free 0
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= [lindex $window 0] && $x < [lindex $window 2] && $y >= [lindex $window 1] && $y < [lindex $window 3]} {
      lappend fillers $inst
      set free [expr {$free + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  if {$free >= $::env(ECO_FREE_RATIO) * $needed} break
  set half [expr {$half + round(2.0 * $unit)}]
}
puts $report [format "window_um %.2f %.2f %.2f %.2f" {*}[lmap value $window {expr {$value / double($unit)}}]]
puts $report "fillers_removed [llength $fillers]"
foreach inst $fillers {
  puts $report "filler [$inst getName]"
  odb::dbInst_destroy $inst
}

foreach inst $new_cells {
  lassign [dict get $spots $inst] x y
  set x [expr {min(max($x, [lindex $window 0]), [lindex $window 2])}]
  set y [expr {min(max($y, [lindex $window 1]), [lindex $window 3])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $hub_group addInst $inst
}

# SCAN
# New flops take scan_en from the nearest released flop and join the chain ahead of it, in an order that keeps
# each step short. That flop and the one before it in the chain must both be clocked by clk without a gate, so
# that the new steps stay in one clock's tree in the shift mode too.
proc chain_driver {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set flops_left $new_flops
set nearest NULL
set best 1e18
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[$inst getGroup] ne $hub_group || [[$inst findITerm SI] getNet] eq "NULL"} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set before [chain_driver [[$inst findITerm SI] getNet]]
  if {$before eq "NULL" || ![string match SDF* [[$before getMaster] getName]]} continue
  if {[clock_root [[$before findITerm CLK] getNet]] ne "clk"} continue
  set gap [distance [location $inst] $centre]
  if {$gap < $best} {
    set best $gap
    set nearest $inst
    set nearest_before $before
  }
}
set scan_enable [[$nearest findITerm SE] getNet]
set chain_in [[$nearest findITerm SI] getNet]
set order {}
set here [location $nearest]
while {[llength $flops_left]} {
  set pick [lindex $flops_left 0]
  foreach inst $flops_left {
    if {[distance [dict get $spots $inst] $here] < [distance [dict get $spots $pick] $here]} {
      set pick $inst
    }
  }
  lappend order $pick
  set here [dict get $spots $pick]
  set flops_left [lsearch -all -inline -not -exact $flops_left $pick]
}
set order [lreverse $order]
set previous $chain_in
foreach inst $order {
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect $previous
puts $report "scan_joined_before [$nearest getName] after [$nearest_before getName]"
puts $report "scan_order [lmap inst $order {$inst getName}]"

# CLOCK
# Each new flop hangs on the leaf net of the nearest released flop of the same clock that is not gated, and no
# leaf takes more than a few new loads.
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[$inst getGroup] ne $hub_group} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [list [clock_root $net] [location $inst] 0]
  }
}
foreach entry $clock_pins {
  lassign $entry name pin clock
  set inst [$block findInst $name]
  set pick NULL
  set best 1e18
  dict for {net info} $leaves {
    lassign $info root point added
    if {$root ne $clock || $added >= $::env(ECO_LEAF_LOADS)} continue
    set gap [distance $point [dict get $spots $inst]]
    if {$gap < $best} {
      set best $gap
      set pick $net
    }
  }
  if {$pick eq "NULL"} {
    error "eco: no free leaf of $clock for $name"
  }
  [$inst findITerm $pin] connect $pick
  dict set leaves $pick [lreplace [dict get $leaves $pick] 2 2 [expr {[lindex [dict get $leaves $pick] 2] + 1}]]
  puts $report "clock $name [$pick getName]"
}

global_connect

# LEGALIZATION
# Only new cells move: every released cell is locked while they are legalized. A new cell joins the fence it
# stands in, and the fillers beside it give way, so that it finds a site near where repair or the plan put it.
legalize

# REPAIR
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set held [hold_released $start_cells 1]
puts $report "repair_nets_held $held"
estimate_parasitics -placement
puts [format "eco setup before repair: %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
estimate_parasitics -placement
puts [format "eco setup after repair: %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
hold_released $start_cells 0

# NAMES
# Cells that repair added take the ECO's prefix, so that they are told apart from the released ones.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match ${prefix}* $name] && $inst ni $new_flops} {
    $inst rename ${prefix}$name
  }
}

# ROUTING
# Wires go only on nets whose pins changed. The router keeps the rest and reroutes around the new cells.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $reconnected {
  lassign [split $name /] cell pin
  set net [[[$block findInst $cell] findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
puts $report "nets_rerouted [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 0

# FILL
filler_placement -prefix ${prefix}FILL_ $::env(ECO_FILL_CELLS)
global_connect
check_placement

set changed_cells [check_released]

close $report
write_db $::env(ECO_OUT_ODB)

# SLACK AFTER ROUTING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow fast} {
  puts [format "eco routed %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
if {$changed_cells} {
  error "eco: $changed_cells released cells moved, changed or vanished"
}
