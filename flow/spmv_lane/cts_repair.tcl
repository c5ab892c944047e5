set block [ord::get_db_block]

proc tree_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return other
}

proc signal_pin {iterms direction} {
  foreach iterm $iterms {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  return NULL
}

# UNGATED TREE
# The nets from the clock port through the tree's buffers and inverters, with their polarity. Clock gates end
# the walk, so a memory never lands behind one.
set root [[$block findBTerm clk] getNet]
set polarity [dict create [$root getName] 0]
set pending [list $root]
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set inverted [dict get $polarity [$net getName]]
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [tree_cell_kind $inst]
    if {$kind eq "other"} {
      incr drives_sinks
      continue
    }
    set output [signal_pin [$inst getITerms] Output]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set next [$output getNet]
      dict set polarity [$next getName] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      lappend pending $next
    }
  }
  if {$drives_sinks && !$inverted && $net ne $root} {
    lappend leaves [[signal_pin [$net getITerms] Output] getInst]
  }
}
if {![llength $leaves]} {
  error "the clock tree has no leaf buffer of true polarity"
}

# MEMORY CLOCK PINS
# Each memory gets a leaf buffer of its own beside its clock pin, a copy of the nearest leaf buffer on the same
# parent net, so it sits at the registers' depth in the tree. Hung on the nearest leaf net itself, a north
# memory would end a wire of some 70 um.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set role [lindex [split [$inst getName] .] end-1]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clock_buffer_$role"]
  set net [odb::dbNet_create $block "clock_net_$role"]
  $net setSigType CLOCK
  [signal_pin [$buffer getITerms] Input] connect [[signal_pin [$nearest getITerms] Input] getNet]
  [signal_pin [$buffer getITerms] Output] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock: [$inst getName] on a leaf buffer of its own, beside [$nearest getName]'s parent net"
}

# NORTH ROW AND ITS CHANNELS
set core [$block getCoreArea]
set north_row [$core yMax]
set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set north_row [expr {min($north_row, [[$inst getBBox] yMin])}]
    lappend north_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set channels {}
set previous_edge [$core xMin]
foreach macro [lsort -integer -index 0 $north_macros] {
  lassign $macro left right
  if {$left - $previous_edge > 2 * [$block getDbUnitsPerMicron]} {
    lappend channels [expr {($left + $previous_edge) / 2}]
  }
  set previous_edge $right
}
if {![llength $channels]} {
  error "the north memory row has no channel between its memories"
}

# MEMORY INPUT BUFFERS
# Every memory input gets a buffer beside its pin, and the net in front of it is held as it is. Write data and
# addresses are shared by memories in both channels, and hold buffers put on the shared net were legalized into
# the far channel, whose wires then crossed the memories on M6. Hold repair now pads the short net behind each
# buffer, in the memory's own channel.
set input_buffer $::env(LANE_MEMORY_INPUT_BUFFER)
set padded 0
set held {}
set held_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role [lindex [split [$inst getName] .] end-1]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set pin_name [string map {[ _ ] {}} [[$pin getMTerm] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] "memory_input_${role}_$pin_name"]
    set buffered [odb::dbNet_create $block "memory_input_${role}_${pin_name}_net"]
    $pin disconnect
    $pin connect $buffered
    [signal_pin [$buffer getITerms] Input] connect $net
    [signal_pin [$buffer getITerms] Output] connect $buffered
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend held_cells [$buffer getName]
    lappend held [$net getName]
    incr padded
  }
}

# Write data shared by memories in both north channels would still branch over the memories and cross them on
# M6. Such a net gets a buffer at the mouth of each channel, so it branches in the band.
set mouth [expr {$north_row - 3 * [$block getDbUnitsPerMicron] / 2}]
set split 0
foreach name [lsort -unique $held] {
  set net [$block findNet $name]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match memory_input_* [$inst getName]] || [lindex [$inst getLocation] 1] <= $north_row} continue
    set x [lindex [$inst getLocation] 0]
    set nearest 0
    for {set channel 1} {$channel < [llength $channels]} {incr channel} {
      if {abs([lindex $channels $channel] - $x) < abs([lindex $channels $nearest] - $x)} {
        set nearest $channel
      }
    }
    dict lappend groups $nearest $iterm
  }
  if {[dict size $groups] < 2} continue
  set stem [string map {[ _ ] {} . _} $name]
  dict for {channel iterms} $groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] "memory_split_${stem}_$channel"]
    set branch [odb::dbNet_create $block "memory_split_${stem}_${channel}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [signal_pin [$buffer getITerms] Input] connect $net
    [signal_pin [$buffer getITerms] Output] connect $branch
    $buffer setLocation [lindex $channels $channel] $mouth
    $buffer setPlacementStatus PLACED
    lappend held [$branch getName]
    lappend held_cells [$buffer getName]
  }
  incr split
}

set_dont_touch [get_nets [lsort -unique $held]]
set_dont_touch [get_cells $held_cells]
global_connect
puts "Memories: $padded inputs buffered at their pins, $split shared nets split at the channel mouths"

# FEEDTHROUGH REPEATERS
# A feedthrough joins its far-side and hub-side ports by wire alone, and every port that switches must meet a
# buffer. Each gets one repeater, set halfway between its pins and then legalized. Those over the north memories
# go into the channels between the memories at their own height, in turn, since any other place costs a detour
# of up to 90 um down to the band and back, which breaks the crossing's 120 ps.
set repeater_master [[ord::get_db] findMaster $::env(LANE_FEEDTHROUGH_BUFFER)]
set feedthroughs {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [llength [$net getBTerms]] != 2} continue
  set output [lindex [lmap term [$net getBTerms] { expr {$term eq $port ? [continue] : $term} }] 0]
  lappend feedthroughs [list [[$port getBBox] yMin] $port $output]
}
set north_index 0
set repeaters {}
foreach item [lsort -integer -index 0 $feedthroughs] {
  lassign $item height port output
  set name [string map {[ _ ] {}} [$output getName]]
  set repeater [odb::dbInst_create $block $repeater_master "feedthrough_$name"]
  set driven [odb::dbNet_create $block "feedthrough_${name}_net"]
  $output disconnect
  $output connect $driven
  [signal_pin [$repeater getITerms] Input] connect [$port getNet]
  [signal_pin [$repeater getITerms] Output] connect $driven
  if {$height > $north_row} {
    set x [lindex $channels [expr {$north_index % [llength $channels]}]]
    set y $height
    incr north_index
  } else {
    set x [expr {([[$port getBBox] xMin] + [[$output getBBox] xMin]) / 2}]
    set y [expr {([[$port getBBox] yMin] + [[$output getBBox] yMin]) / 2}]
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lappend repeaters [$repeater getName]
}
if {[llength $repeaters]} {
  set_dont_touch [get_cells $repeaters]
}
global_connect
puts "Feedthroughs: [llength $repeaters] repeaters, $north_index of them in the north channels"

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean arrival once the tree exists. Scan enable is left free, so
# that the shift paths get their hold repair along with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
detailed_placement
repair_timing_helper
detailed_placement
check_placement -verbose
