# LIBRARIES AND DESIGN
define_corners slow fast
foreach file $::env(ECO_LIBERTY_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(ECO_LIBERTY_FAST) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(ECO_ROUTE_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) a]

# The released cells, as the first round found them: name, master, place and orientation.
proc read_start_state {path} {
  set state {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    dict set state [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $state
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]] && ![string match CKINV* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

proc index_fillers {} {
  global block fillers_by_row
  set fillers_by_row {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isFiller] || [string match FILLER_* [$other getName]] || [string match *FILL_* [$other getName]]} {
      dict lappend fillers_by_row [lindex [$other getLocation] 1] $other
    }
  }
}

proc clear_fillers {inst} {
  global unit report fillers_by_row
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [expr {$x - $width - $unit}]
  set x1 [expr {$x + 2 * $width + $unit}]
  dict for {row others} $fillers_by_row {
    if {$row < $y - $height || $row > $y + $height} continue
    set kept {}
    foreach other $others {
      lassign [$other getLocation] ox oy
      if {$ox + [[$other getMaster] getWidth] > $x0 && $ox < $x1} {
        puts $report "filler [$other getName]"
        odb::dbInst_destroy $other
      } else {
        lappend kept $other
      }
    }
    dict set fillers_by_row $row $kept
  }
}

proc legalize {} {
  global block start_cells
  index_fillers
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
    if {[$inst getGroup] eq "NULL"} {
      lassign [$inst getLocation] x y
      foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
    if {![[$inst getMaster] isFiller]} {
      clear_fillers $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# RELEASED CELLS
# Every released cell other than a filler must keep its master, place and orientation, unless the first round
# removed it as dead logic.
proc check_released {} {
  global block report
  flush $report
  set removed {}
  set stream [open $::env(ECO_REPORT)]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "removed"} {
      dict set removed [lindex $line 1] 1
    }
  }
  close $stream
  set changed 0
  dict for {name state} [read_start_state $::env(ECO_START_STATE)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $removed $name]} {
        puts $report "lost $name"
        incr changed
      }
      continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
      puts $report "changed $name $state -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      incr changed
    }
  }
  puts $report "start_cells_changed $changed"
  return $changed
}

# REPAIR SCOPE
# Repair may size and buffer only what the ECO changed: released cells keep their size, and every net without a
# pin on a new cell is held as it is. Without this, estimates on the routed layout send repair to released nets
# that the change never touched.
proc hold_released {released value} {
  global block
  set held 0
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isBlock] && ![[$inst getMaster] isFiller]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set changed 0
    foreach iterm [$net getITerms] {
      if {![dict exists $released [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      $net setDoNotTouch $value
      incr held
    }
  }
  return $held
}
