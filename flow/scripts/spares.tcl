# LIBRARIES AND DESIGN
foreach file $::env(SPARE_LIBERTY) {
  read_liberty $file
}
read_db $::env(SPARE_IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(SPARE_ROUTE_LAYERS)
source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_GROUP_PREFIX)
set report [open $::env(SPARE_REPORT) w]

proc um {value} {
  global unit
  return [expr {round($value * $unit)}]
}

proc is_filler {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isFiller] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# SLACK BEFORE
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "spares start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The router keeps every released wire, and takes new guides only for nets whose pins change.
global_route -start_incremental

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![is_filler $inst] && ![string match TAP* $master]} {
    incr logic_cells
  }
}
puts $report "start_cells [dict size $start_cells]"
puts $report "logic_cells $logic_cells"

# STANDARD-CELL AREA
# Groups stand inside a fence where the level has fences, and keep clear of macros, of the memories' pin edges,
# of the channels between macros and of the tap columns.
set core [$block getCoreArea]
set areas {}
if {[llength [$block getRegions]]} {
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
} else {
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] NULL]
}

set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set clear [um $::env(SPARE_MACRO_CLEARANCE)]
  lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  if {![string match $::env(SPARE_PIN_MACROS) [[$inst getMaster] getName]]} continue
  set pins_x0 1e18
  set pins_x1 -1e18
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
    set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
  }
  set reach [um $::env(SPARE_PIN_CLEARANCE)]
  if {$pins_x0 - [$box xMin] < [$box xMax] - $pins_x1} {
    lappend keepouts [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$gap > 0 && $gap < [um $::env(SPARE_CHANNEL_WIDTH)] && $ay0 < $by1 && $by0 < $ay1} {
      lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
  }
}

set tap_columns {}
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    dict set tap_columns [lindex [$inst getLocation] 0] [[$inst getMaster] getWidth]
  }
}

proc in_area {x y} {
  global areas
  foreach area $areas {
    lassign $area x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $area
    }
  }
  return ""
}

proc allowed {x0 y0 x1 y1} {
  global keepouts tap_columns
  set area [in_area $x0 $y0]
  if {$area eq "" || $area ne [in_area [expr {$x1 - 1}] [expr {$y1 - 1}]]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  set clear [um $::env(SPARE_TAP_CLEARANCE)]
  dict for {tx width} $tap_columns {
    if {$x0 < $tx + $width + $clear && $x1 > $tx - $clear} {
      return 0
    }
  }
  return 1
}

# Free area: a 1 um sample grid over each area.
set step [um 1.0]
set free_points {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      if {[allowed [expr {$x - $step / 2}] [expr {$y - $step / 2}] [expr {$x + $step / 2}] [expr {$y + $step / 2}]]} {
        lappend free_points [list $x $y]
      }
    }
  }
}
set free_area [expr {[llength $free_points] * 1.0}]
puts $report [format "free_area_um2 %.0f" $free_area]

# PITCH
# The regular groups take what the dense ones leave of the count. The pitch is the largest, at most the plan's
# bound, at which a square grid over each area puts that many groups on allowed ground.
proc nearest_free {x y limit} {
  global free_points
  set best ""
  set gap $limit
  foreach point $free_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $gap} {
      set gap $distance
      set best $point
    }
  }
  return $best
}

proc grid_points {pitch} {
  global areas unit
  set points {}
  set size [expr {round($pitch * $unit)}]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / double($size)))}]
    set rows [expr {max(1, round(($y1 - $y0) / double($size)))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        set point [nearest_free $x $y [expr {$size / 2}]]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
  }
  return [lsort -unique $points]
}

set regular [expr {$spare_groups - $spare_dense_groups}]
set pitch $spare_pitch_max
while {1} {
  set centres [grid_points $pitch]
  if {[llength $centres] >= $regular || $pitch < 4} break
  set pitch [expr {$pitch - 0.5}]
}
puts $report [format "pitch_um %.1f" $pitch]
puts $report "regular_groups [llength $centres]"

# DENSE GROUPS
# One more group at the middle of each block where fixes are likeliest, on the nearest allowed ground.
foreach pattern $::env(SPARE_DENSE) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no cell matches $pattern"
  }
  set point [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}] [um 40]]
  if {$point eq ""} {
    error "spares: no allowed ground near $pattern"
  }
  lappend centres $point
  puts $report "dense $pattern [format %.1f [expr {[lindex $point 0] / double($unit)}]] [format %.1f [expr {[lindex $point 1] / double($unit)}]]"
}

# FREE SPANS
# Runs of fillers in one row, each from its first filler's edge to its last one's.
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  dict set row_orient $ry [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lassign [$inst getLocation] x y
    dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst [$inst getName]]
  }
}
set spans {}
dict for {y fillers} $fillers_by_row {
  set fillers [lsort -integer -index 0 $fillers]
  set current ""
  foreach filler $fillers {
    lassign $filler x0 x1 inst name
    if {$current ne "" && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 3 [concat [lindex $current 3] [list $inst]]
    } else {
      if {$current ne ""} {
        lappend spans [list [lindex $current 0] [lindex $current 1] $y [lindex $current 3]]
      }
      set current [list $x0 $x1 $y [list $inst]]
    }
  }
  if {$current ne ""} {
    lappend spans [list [lindex $current 0] [lindex $current 1] $y [lindex $current 3]]
  }
}

# GROUP PLACEMENT
# Each group's cells go, widest first, into the free spans nearest its centre, in a window that widens until
# the whole group fits. Cells are placed on the spans' own sites, so legalization has nothing to move.
set cells {}
foreach entry $spare_contents {
  lassign $entry cell master ties
  lappend cells [list $cell $master]
}
foreach entry $spare_ties {
  lappend cells $entry
}
set cells [lsort -decreasing -command {apply {{a b} {
  global db
  expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}
}}} $cells]

proc fit_group {centre window} {
  global spans cells db row_height site
  lassign $centre cx cy
  set near {}
  foreach span $spans {
    lassign $span x0 x1 y
    set mid [expr {($x0 + $x1) / 2}]
    if {abs($y + $row_height / 2 - $cy) > $window || $x1 < $cx - $window || $x0 > $cx + $window} continue
    lappend near [list [expr {abs($mid - $cx) + abs($y - $cy)}] $span]
  }
  set near [lsort -real -index 0 $near]
  set used {}
  set places {}
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    set placed 0
    foreach item $near {
      lassign [lindex $item 1] x0 x1 y
      set x $x0
      if {$cx - $window > $x0} {
        set x [expr {$x0 + (($cx - $window - $x0 + $site - 1) / $site) * $site}]
      }
      foreach other $places {
        lassign $other ocell ox oy owidth
        if {$oy == $y && $ox + $owidth > $x && $ox < $x1} {
          set x [expr {max($x, $ox + $owidth)}]
        }
      }
      if {$x + $width <= min($x1, $cx + $window) && [allowed $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
        lappend places [list [lindex $cell 0] $x $y $width [lindex $cell 1]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return ""
    }
  }
  return $places
}

set groups {}
set index 0
foreach centre $centres {
  set places ""
  for {set window [um 2.0]} {$window <= [um $::env(SPARE_WINDOW)]} {incr window [um 0.5]} {
    set places [fit_group $centre $window]
    if {$places ne ""} break
  }
  if {$places eq ""} {
    error "spares: no room for a group near [lmap value $centre {expr {$value / double($unit)}}]"
  }
  set name [format "%s%02d" $prefix $index]
  incr index
  lappend groups [list $name $centre $places]

  # The spans that this group used are split around its cells, so the next group sees only what is left.
  set remaining {}
  foreach span $spans {
    lassign $span x0 x1 y fillers
    set pieces [list [list $x0 $x1]]
    foreach place $places {
      lassign $place cell px py width
      if {$py != $y} continue
      set next {}
      foreach piece $pieces {
        lassign $piece a b
        if {$px >= $b || $px + $width <= $a} {
          lappend next $piece
          continue
        }
        if {$px > $a} {
          lappend next [list $a $px]
        }
        if {$px + $width < $b} {
          lappend next [list [expr {$px + $width}] $b]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lappend remaining [list {*}$piece $y $fillers]
    }
  }
  set spans $remaining
}
puts $report "groups [llength $groups]"

if {[info exists ::env(SPARE_DRY)]} {
  foreach group $groups {
    lassign $group name centre places
    puts "group $name [lmap value $centre {format %.1f [expr {$value / double($unit)}]}] cells [llength $places]"
  }
  close $report
  exit
}

# FILLERS UNDER THE GROUPS
set removed {}
foreach group $groups {
  lassign $group name centre places
  foreach place $places {
    lassign $place cell px py width
    foreach filler [dict get $fillers_by_row $py] {
      lassign $filler fx0 fx1 inst filler_name
      if {$fx0 < $px + $width && $fx1 > $px && ![dict exists $removed $filler_name]} {
        dict set removed $filler_name 1
        puts $report "filler $filler_name"
        odb::dbInst_destroy $inst
      }
    }
    dict set fillers_by_row $py [lmap filler [dict get $fillers_by_row $py] {
      expr {[dict exists $removed [lindex $filler 3]] ? [continue] : $filler}
    }]
  }
}
puts $report "fillers_removed [dict size $removed]"

# SPARE CELLS AND TIES
# Every input is tied through its own group's tie cells, and every output is left open.
set new_cells {}
set touched {}
set spare_flops {}
foreach group $groups {
  lassign $group name centre places
  set low [odb::dbNet_create $block spare_${name}_tie_low]
  set high [odb::dbNet_create $block spare_${name}_tie_high]
  dict set touched [$low getName] $low
  dict set touched [$high getName] $high
  foreach place $places {
    lassign $place cell x y width master
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$cell]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set fence [lindex [in_area $x $y] 4]
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    lappend new_cells $inst
  }
  [[$block findInst spare_${name}_tielo] findITerm L] connect $low
  [[$block findInst spare_${name}_tiehi] findITerm H] connect $high
  foreach entry $spare_contents {
    lassign $entry cell master ties
    set inst [$block findInst spare_${name}_$cell]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [expr {$tie eq "low" ? $low : $high}]
    }
    if {$cell eq "flop"} {
      lappend spare_flops $inst
    }
  }
}
puts $report "cells_placed [llength $new_cells]"

# CLOCK LEAVES
# A spare flop hangs on the nearest leaf of clk that no clock gate feeds. Leaves of a memory, a block or a port
# register are never used, because memory inputs carry repaired hold and port registers set the port budgets.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# Port registers: the first registers that a non-clock input reaches through logic, and the last ones ahead of
# an output. The walk stops at registers and macros.
set port_registers {}
set seen {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  if {[string match $::env(SPARE_STATIC_INPUTS) [$bterm getName]] || [$bterm getName] eq $::env(SPARE_CLOCK)} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen f[$net getId]]} continue
  dict set seen f[$net getId] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        dict set port_registers [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend forward [$output getNet]
      }
    }
  }
}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen b[$net getId]]} continue
  dict set seen b[$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend backward [$input getNet]
      }
    }
  }
}
puts $report "port_registers [dict size $port_registers]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The leaf's root, through buffers and inverters only: the port's name, or empty behind a clock gate.
proc leaf_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set sinks {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[$inst isBlock]} {
      set usable 0
      break
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
      if {[dict exists $port_registers [$inst getName]]} {
        set usable 0
        break
      }
      lappend sinks [$inst getLocation]
    }
  }
  if {!$usable || ![llength $sinks]} continue
  if {[leaf_root $net] ne $::env(SPARE_CLOCK)} continue
  dict set leaves [$net getName] [list $net $sinks 0]
}
puts $report "usable_leaves [dict size $leaves]"

foreach flop $spare_flops {
  lassign [$flop getLocation] fx fy
  set pick ""
  set best 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net sinks added
    if {$added >= $::env(SPARE_LEAF_LOADS)} continue
    foreach sink $sinks {
      set gap [expr {abs([lindex $sink 0] - $fx) + abs([lindex $sink 1] - $fy)}]
      if {$gap < $best} {
        set best $gap
        set pick $name
      }
    }
  }
  # A flop with no usable leaf within the spare buffer's reach is left out of its group, since a longer stub
  # would load the leaf and slow its own clock.
  if {$pick eq "" || $best > [um $spare_reach]} {
    puts $report [format "flop_omitted %s nearest_usable_leaf_um %s" [$flop getName] \
      [expr {$pick eq "" ? "none" : [format %.1f [expr {$best / double($unit)}]]}]]
    set new_cells [lsearch -all -inline -not -exact $new_cells $flop]
    odb::dbInst_destroy $flop
    continue
  }
  lassign [dict get $leaves $pick] net sinks added
  [$flop findITerm CLK] connect $net
  dict set leaves $pick [list $net $sinks [expr {$added + 1}]]
  dict set touched $pick $net
  puts $report [format "leaf %s %s %s %.1f" [$flop getName] $pick [[driver_of $net] getName] [expr {$best / double($unit)}]]
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "spare %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}] [lindex [split [$inst getName] _] 1]]
}
puts $report "cells_added [llength $new_cells]"
global_connect

# LEGALIZATION
# Every other cell, fillers too, is locked while the new cells are legalized, and no new cell may move.
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set planned [lmap inst $new_cells {list [$inst getLocation] [$inst getOrient]}]
detailed_placement
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst $new_cells place $planned {
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    puts $report "spare_moved [$inst getName] $place -> [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
puts $report "spares_moved $moved"

# ROUTING
# Wires go only on the tie nets and the leaves that gained a flop. The router keeps the rest.
puts $report "nets_rerouted [dict size $touched]"
dict for {name net} $touched {
  puts $report "rerouted $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(SPARE_CONGESTION)
detailed_route -output_drc $::env(SPARE_DRC) -droute_end_iter 64 -verbose 0

# FILL
filler_placement -prefix $::env(SPARE_FILL_PREFIX) $::env(SPARE_FILL_CELLS)
global_connect
check_placement

# START CELLS
set changed 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $report "lost $name"
    incr changed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    puts $report "changed $name $state"
    incr changed
  }
}
puts $report "start_cells_changed $changed"
puts $report "repairs 0"
close $report
write_db $::env(SPARE_OUT_ODB)
if {$changed || $moved} {
  error "spares: $changed start cells changed and $moved spares moved"
}

# SLACK AFTER ROUTING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "spares routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
