source $::env(STRIP_TCL)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Whether all the pins given are lane pins in one of the channels. The channels of the two rows share their x
# range, so a pin must lie within the box's height too.
proc in_channel {iterms channels unit} {
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach iterm $iterms {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $unit}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $unit}]
      if {![[[$iterm getInst] getMaster] isBlock] || $x < $x0 - 0.5 || $x > $x1 + 0.5 || $y < $y0 || $y > $y1} {
        set inside 0
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# CHANNEL TIES
# The top down slot on the hub side of L0, L2, L5 and L7 has no source and faces no pin across its channel, so
# each of its inputs is tied. The ties stand in the row's own channel above, since the channels keep no rows. A few tie
# cells of each kind per channel hold all of them, so that a few wires run down the channel instead of one a
# pin. A tie holds at most channel_tie_loads pins. With all 59 of a slot on one tie, 22 pins of L2 and L5 broke
# the slow corner's slew limit (up to 406 ps against 315) once the tree step had buffered each input.
set channel_tie_loads 12
set merged 0
set channel_ties {}
set channel_tie_nets {}
foreach box $strip_channels {
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
    if {![llength $loads] || ![in_channel $loads [list $box] $unit]} continue
    if {![dict exists $kept $master] ||
        [llength [[dict get $kept $master] getITerms]] + [llength $loads] > $channel_tie_loads + 1} {
      dict set kept $master $net
      lappend channel_ties $inst
      lappend channel_tie_nets [$net getName]
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [dict get $kept $master]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
}

# Repair would split them again behind buffers in the north channel, each with its own wire down the channel.
set_dont_touch $channel_ties
set_dont_touch [get_nets $channel_tie_nets]
puts "channel ties: $merged tie cells merged into the [llength $channel_ties] of the channels"

# CHANNEL NETS
# A net that joins only lane pins in one channel crosses it straight, pin to pin. Repair would buffer it in the
# north channel, the nearest rows, and turn 2 um of wire into a detour up the channel and back, so it is left
# alone.
set joins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 2 && [in_channel $iterms $strip_channels $unit]} {
    lappend joins [$net getName]
  }
}
set_dont_touch [get_nets $joins]
puts "channel nets: [llength $joins] joins between facing lane pins kept from repair"
