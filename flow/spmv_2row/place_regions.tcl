source $::env(STRIP_TCL)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# The cells of a station: its registers and all logic joined to them by nets that touch no port and no tie cell.
# Lanes end the search, so the hub is never reached from a station.
proc station_cells {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set found $inst 1
      }
    }
  }
  set frontier [dict keys $found]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set tied 0
        foreach other [$net getITerms] {
          if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[[$cell getMaster] isBlock] || [dict exists $found $cell]} continue
          dict set found $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

proc fence {block unit name box cells} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "fence $name: [llength $cells] cells in $box"
}

# Port buffers and tie cells that join only the station cells given, ports and lane pins with no pin between low
# and high: the cells that belong to one end column.
proc edge_cells {block candidates station low high} {
  set unit [$block getDbUnitsPerMicron]
  set found {}
  foreach inst $candidates {
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set placed [$net getBTerms]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          lappend placed $other
        } elseif {$cell ne $inst && ![dict exists $station $cell]} {
          set inside 0
        }
      }
      foreach other $placed {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        if {$x > $low && $x < $high} { set inside 0 }
      }
    }
    if {$inside} {
      lappend found $inst
    }
  }
  return $found
}

# LANE TIES
# A tie that holds only lane inputs is split into one tie cell for each input, so that each stands beside its pin.
# Shared ties of the end lanes' far sides strung wires between the rows along the end columns. The channel ties,
# kept from repair, stay as they are.
set split 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  if {[llength [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]]} continue
  foreach iterm [lrange $loads 1 end] {
    set cell [odb::dbInst_create $block [$inst getMaster] "lane_tie_$split"]
    set tied [odb::dbNet_create $block "lane_tie_${split}_net"]
    $iterm disconnect
    $iterm connect $tied
    [lindex [lmap pin [$cell getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] connect $tied
    incr split
  }
}
puts "lane ties: $split tie cells added, one for each lane input"

set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set south_ties {}

# Whether every load of a tie is a pin of a lane in the south row.
proc south_tie {inst} {
  global strip_rows
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set lane [[$load getInst] getName]
      if {![dict exists $strip_rows $lane] || [dict get $strip_rows $lane] ne "south"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# STATIONS
# Each station stands in its end column beside the north row, with the port buffers and the ties of that edge.
set west_station [station_cells $block {u_west.* u_west/*}]
set east_station [station_cells $block {u_east.* u_east/*}]

# PORT BUFFERS
# Every port gets its buffer here, so that the buffer joins its station. Placement would otherwise remove these and
# put its own outside the fences, in the channels. The stations are traced first, while the reset nets still
# end at their ports. The buffers stand at their ports until global placement, off the rows, so they are left
# unplaced for the supply check.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst 1
}
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend port_buffers $inst
  }
}
set_dont_touch $port_buffers
foreach inst $port_buffers {
  $inst setPlacementStatus UNPLACED
}

set first_lane [lindex [dict get $strip_lanes u_lane0] 0]
set last_lane [expr {[lindex [dict get $strip_lanes u_lane7] 0] + [lindex $strip_lane_size 0]}]
set west [concat $west_station [edge_cells $block [concat $port_buffers $ties] \
  [dict create {*}[concat {*}[lmap cell $west_station { list $cell 1 }]]] [expr {$first_lane + 1.0}] 1e9]]
set east [concat $east_station [edge_cells $block [concat $port_buffers $ties] \
  [dict create {*}[concat {*}[lmap cell $east_station { list $cell 1 }]]] -1e9 [expr {$last_lane - 1.0}]]]

# The ties of the south row's end lanes stand below the stations, beside their pins.
foreach side {west east} {
  set kept {}
  set below {}
  foreach cell [set $side] {
    if {[string match TIE* [[$cell getMaster] getName]] && [south_tie $cell]} {
      lappend below $cell
    } else {
      lappend kept $cell
    }
  }
  set $side $kept
  fence $block $unit ${side}_station [dict get $strip_regions ${side}_station] $kept
  fence $block $unit ${side}_ties [dict get $strip_regions ${side}_ties] $below
  foreach cell $below {
    dict set south_ties $cell 1
  }
}

# HUB TIES
# The chain heads' hub-side slots 2 and 3 carry nothing, so their down inputs are tied. Their tie cells stand in
# the hub fence, beside their pins.
lassign [dict get $strip_regions hub] hub_x0 hub_y0 hub_x1 hub_y1
set hub_ties {}
foreach inst $ties {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  set at_hub [llength $loads]
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    if {![[[$iterm getInst] getMaster] isBlock] || $x < $hub_x0 - 1.5 || $x > $hub_x1 + 1.5} {
      set at_hub 0
    }
  }
  if {$at_hub} {
    lappend hub_ties $inst
  }
}
puts "hub ties: [llength $hub_ties] tie cells at the chain heads' hub-side pins"

# HUB
# Every other cell of the synthesized top but the other tie cells and the port buffers belongs to the hub. The
# channels stay free for the clock, reset and scan enable trees and the tie cells at the lanes' north pins.
set stations {}
foreach cell [concat $west $east $port_buffers [dict keys $south_ties]] {
  dict set stations $cell 1
}
set hub $hub_ties
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TIE* [$master getName]] || [$master getType] ne "CORE"} continue
  if {[dict exists $stations $inst]} continue
  lappend hub $inst
}
fence $block $unit hub [dict get $strip_regions hub] $hub
