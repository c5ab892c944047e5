source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_GROUP_PREFIX)

proc um {value} {
  global unit
  return [expr {round($value * $unit)}]
}

proc microns {point} {
  global unit
  lmap value $point {format %.1f [expr {$value / double($unit)}]}
}

# MASTERS AND CLOCK
set cells {}
foreach entry [concat $spare_contents $spare_ties] {
  lassign $entry cell master
  if {[$db findMaster $master] eq "NULL"} {
    error "spare groups: no master $master for $cell"
  }
  lappend cells [list $cell $master]
}
foreach entry $spare_contents {
  lassign $entry cell master ties
  foreach {pin tie} $ties {
    if {[[$db findMaster $master] findMTerm $pin] eq "NULL" || $tie ni {low high}} {
      error "spare groups: $master of $cell has no pin $pin or a tie $tie"
    }
  }
}
set flops [lmap entry $spare_contents {expr {[lindex $entry 0] eq "flop" ? $entry : [continue]}}]
if {[llength $flops] != 1 || [[$db findMaster [lindex $flops 0 1]] findMTerm CLK] eq "NULL"} {
  error "spare groups: the plan needs exactly one flop with a CLK pin"
}

set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spare groups: no clock net on the port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

# LEVEL CELLS
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAP* [$master getName]]} {
    incr level_cells
  }
}

# STANDARD-CELL AREA
# Groups stand inside a fence where the level has fences, and keep clear of macros, of the memories' pin edges,
# of the channels between macros, of hard blockages and of the tap columns.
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
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
if {![llength $free_points]} {
  error "spare groups: no allowed ground in the standard-cell area"
}

# PITCH
# The regular groups take what the dense ones leave of the count. The pitch is the largest, at most the plan's
# bound, at which a grid over each area puts that many groups on allowed ground. A narrow area's groups stand
# further apart along it than the pitch, as long as no point lies further from its group than the corner of a
# square of the pitch does (half the column's width plus half the spacing).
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
    set rows [expr {max(1, int(ceil(($y1 - $y0) / double(2 * $size - ($x1 - $x0) / double($columns)) - 1e-9)))}]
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
  if {[llength $centres] >= $regular} break
  if {$pitch < 4} {
    error "spare groups: [llength $centres] of $regular regular groups find ground at a pitch of $pitch um"
  }
  set pitch [expr {$pitch - 0.5}]
}
set regular_groups [llength $centres]

# DENSE GROUPS
# One more group at the middle of the placed cells of each block where fixes are likeliest, on the nearest
# allowed ground.
set dense_lines {}
foreach pattern $::env(SPARE_DENSE) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "spare groups: no placed cell matches $pattern"
  }
  set point [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}] [um 40]]
  if {$point eq ""} {
    error "spare groups: no allowed ground near $pattern"
  }
  lappend centres $point
  lappend dense_lines "dense $pattern [microns $point]"
}
if {[llength $dense_lines] != $spare_dense_groups} {
  error "spare groups: SPARE_DENSE names [llength $dense_lines] blocks, the plan $spare_dense_groups"
}

# ROWS
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

# GROUP PLACEMENT
# Each group's cells go, widest first, into the rows nearest its centre, packed from the west edge of a window
# that widens until the whole group fits on allowed sites. The logic around them is not yet legal, so the cells
# overlap it here and detailed placement spreads both.
set cells [lsort -decreasing -command {apply {{a b} {
  global db
  expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}
}}} $cells]
set taken {}

proc fit_group {centre window} {
  global rows cells db row_height site taken
  lassign $centre cx cy
  set near {}
  foreach row $rows {
    lassign $row x0 x1 y
    if {abs($y + $row_height / 2 - $cy) > $window || $x1 < $cx - $window || $x0 > $cx + $window} continue
    lappend near [list [expr {abs($y + $row_height / 2 - $cy)}] $row]
  }
  set near [lsort -integer -index 0 $near]
  set places {}
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    set placed 0
    foreach item $near {
      lassign [lindex $item 1] x0 x1 y orient
      set x [expr {$x0 + max(0, ($cx - $window - $x0 + $site - 1) / $site) * $site}]
      while {$x + $width <= min($x1, $cx + $window)} {
        set blocker ""
        foreach other [concat $taken $places] {
          lassign $other ocell ox oy owidth
          if {$oy == $y && $ox + $owidth > $x && $ox < $x + $width} {
            set blocker $other
            break
          }
        }
        if {$blocker ne ""} {
          set x [expr {[lindex $blocker 1] + [lindex $blocker 3]}]
        } elseif {![allowed $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
          incr x $site
        } else {
          lappend places [list [lindex $cell 0] $x $y $width [lindex $cell 1] $orient]
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    if {!$placed} {
      return ""
    }
  }
  return $places
}

set groups {}
foreach centre $centres {
  set places ""
  for {set window [um 2.0]} {$window <= [um $::env(SPARE_WINDOW)]} {incr window [um 0.5]} {
    set places [fit_group $centre $window]
    if {$places ne ""} break
  }
  if {$places eq ""} {
    error "spare groups: no room for a group near [microns $centre] um"
  }
  lappend groups [list [format "%s%02d" $prefix [llength $groups]] $centre $places]
  set taken [concat $taken $places]
}

# SPARE CELLS AND TIES
# Every input is tied through its own group's tie cells and every output is left open. The combinational
# cells, the ties and the tie nets are kept from repair. The flop is not, since the clock tree must reconnect
# its clock pin, and it stays off the scan chains, which are stitched before this step.
set new_cells {}
foreach group $groups {
  lassign $group name centre places
  set fence [lindex [in_area {*}$centre] 4]
  foreach place $places {
    lassign $place cell x y width master orient
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$cell]
    if {$inst eq "NULL"} {
      error "spare groups: spare_${name}_$cell exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    lappend new_cells $inst
  }

  set low [odb::dbNet_create $block spare_${name}_tie_low]
  set high [odb::dbNet_create $block spare_${name}_tie_high]
  [[$block findInst spare_${name}_tielo] findITerm L] connect $low
  [[$block findInst spare_${name}_tiehi] findITerm H] connect $high
  foreach entry $spare_contents {
    lassign $entry cell master ties
    set inst [$block findInst spare_${name}_$cell]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [expr {$tie eq "low" ? $low : $high}]
    }
    if {$cell eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach tie {tielo tiehi} {
    [$block findInst spare_${name}_$tie] setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect

# SUMMARY
set share [expr {100.0 * [llength $new_cells] / $level_cells}]
if {[info exists ::env(SPARE_REPORT)]} {
  set report [open $::env(SPARE_REPORT) w]
  puts $report "logic_cells $level_cells"
  puts $report [format "pitch_um %.1f" $pitch]
  puts $report "regular_groups $regular_groups"
  puts $report [join $dense_lines \n]
  puts $report "groups [llength $groups]"
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "spare %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($unit)}] [expr {$y / double($unit)}] [lindex [split [$inst getName] _] 1]]
  }
  close $report
}
puts [format "spare groups: %d groups (%d regular, %d dense), %d cells, %.2f%% of %d cells, pitch %.1f um" \
  [llength $groups] $regular_groups [llength $dense_lines] [llength $new_cells] $share $level_cells $pitch]
