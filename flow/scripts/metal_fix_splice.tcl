read_db $::env(FIX_IN_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc layer {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "metal fix: no layer $name"
  }
  return $layer
}

# WIRES
# The routed nets' wiring is encoded item by item as the scratch session wrote it. The junction numbers of the
# scratch session are mapped to those of this encoding.
set lines [split [string trim [read [open $::env(FIX_WIRES)]]] \n]
set encoder [odb::dbWireEncoder]
set wired {}
set open 0
foreach line $lines {
  set kind [lindex $line 0]
  set rest [lrange $line 1 end]
  switch $kind {
    net {
      if {$open} {
        $encoder end
      }
      set net [$block findNet [lindex $rest 0]]
      if {$net eq "NULL"} {
        error "metal fix: no net [lindex $rest 0] to splice"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set open 1
      set junctions {}
      lappend wired $net
    }
    path {
      lassign $rest name type
      $encoder newPath [layer $name] $type
    }
    junction {
      lassign $rest id name type
      $encoder newPath [dict get $junctions $id] $type
    }
    short {
      lassign $rest id name type
      $encoder newPathShort [dict get $junctions $id] [layer $name] $type
    }
    virtual {
      lassign $rest id name type
      $encoder newPathVirtualWire [dict get $junctions $id] [layer $name] $type
    }
    point {
      lassign $rest id x y
      dict set junctions $id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $rest id x y extension
      dict set junctions $id [$encoder addPoint $x $y $extension]
    }
    tech_via {
      lassign $rest id name
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        error "metal fix: no via $name"
      }
      dict set junctions $id [$encoder addTechVia $via]
    }
    via {
      lassign $rest id name
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "metal fix: no via $name in the design"
      }
      dict set junctions $id [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}$rest
    }
    iterm {
      lassign $rest inst_name pin
      $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $rest 0]]
    }
    default {
      error "metal fix: unknown wire item $kind"
    }
  }
}
if {$open} {
  $encoder end
}

# READ BACK
# Each spliced wire, decoded again, must give the lines that it was made from.
source [file join [file dirname [info script]] metal_fix_wire.tcl]
set copied {}
foreach net $wired {
  lappend copied [list net [$net getName]]
  lappend copied {*}[wire_items $net]
}
if {[join $copied \n] ne [join $lines \n]} {
  error "metal fix: the spliced wiring differs from the scratch session's"
}
puts "metal fix spliced: [llength $wired] nets, [llength $lines] wire items"

# DESIGN RULES
drt::check_drc -output_file $::env(FIX_DRC)
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "metal fix design rules: $markers markers"
if {$markers} {
  error "metal fix: $markers design rule markers after the splice"
}

# ANTENNAS
foreach net $wired {
  set violations [check_antennas -net [$net getName]]
  if {$violations} {
    error "metal fix: [$net getName] breaks the antenna rules ($violations)"
  }
}

write_db $::env(FIX_OUT_ODB)
