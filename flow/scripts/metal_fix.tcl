read_db $::env(FIX_IN_ODB)

set block [ord::get_db_block]
set report [open $::env(FIX_REPORT) w]

proc stop {message} {
  global report
  puts $report "stopped $message"
  close $report
  error "metal fix: $message"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_of {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    stop "[$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    stop "net [$net getName] has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

# A register goes by its RTL name, with or without the suffix that synthesis appends after a dollar sign.
proc named {inst name} {
  return [expr {[$inst getName] eq $name || [string first "$name\$" [$inst getName]] == 0}]
}

proc register {name} {
  global block
  set found [lmap inst [$block getInsts] {expr {[named $inst $name] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    stop "[llength $found] cells match register $name"
  }
  set inst [lindex $found 0]
  if {![regexp {^(SDF|DFF)} [master_of $inst]]} {
    stop "$name is a [master_of $inst], not a flop"
  }
  return $inst
}

# CLOCK GATE AND ITS ENABLE
set gate [$block findInst $::env(FIX_GATE)]
if {$gate eq "NULL"} {
  stop "no cell $::env(FIX_GATE)"
}
if {![regexp {^ICGx} [master_of $gate]]} {
  stop "$::env(FIX_GATE) is a [master_of $gate], not a clock gate"
}
set enable [$gate findITerm ENA]
set old_net [$enable getNet]
if {$old_net eq "NULL"} {
  stop "ENA of $::env(FIX_GATE) has no net"
}
set driver [driver_of $old_net]
set or_gate [$driver getInst]
if {![regexp {^OR2x} [master_of $or_gate]]} {
  stop "ENA is driven by [$or_gate getName], a [master_of $or_gate], not an OR2"
}
if {[$old_net getITermCount] != 2} {
  stop "net [$old_net getName] has [$old_net getITermCount] pins, not the OR2's output and ENA alone"
}

# ACCESS DONE
# Every scan flop has only QN, so the NOR2 of the two registers' QN nets is access_valid & access_serve.
set valid [register $::env(FIX_VALID)]
set serve [register $::env(FIX_SERVE)]
set register_nets {}
foreach inst [list $valid $serve] {
  set output [output_of $inst]
  if {[[$output getMTerm] getName] ne "QN"} {
    stop "[$inst getName] drives its load from [[$output getMTerm] getName], not QN"
  }
  lappend register_nets [$output getNet]
}
set candidates {}
foreach iterm [[lindex $register_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![regexp {^NOR2x} [master_of $inst]]} continue
  set nets [lsort [lmap input [inputs_of $inst] {$input getNet}]]
  if {$nets eq [lsort $register_nets]} {
    lappend candidates $inst
  }
}
if {[llength $candidates] != 1} {
  stop "[llength $candidates] NOR2 cells join the QN nets of [$valid getName] and [$serve getName]"
}
set nor_gate [lindex $candidates 0]
set done_net [[output_of $nor_gate] getNet]
if {$done_net eq "NULL"} {
  stop "the NOR2 [$nor_gate getName] drives no net"
}
if {$done_net eq $old_net} {
  stop "ENA is already on the access_done net [$done_net getName]"
}

# THE OR2'S INPUTS
# One input must be access_done, and the other the synchronized core reset, inverted.
set reset_input ""
set done_inputs 0
foreach input [inputs_of $or_gate] {
  if {[$input getNet] eq $done_net} {
    incr done_inputs
  } else {
    set reset_input $input
  }
}
if {$done_inputs != 1 || $reset_input eq "" || [$reset_input getNet] eq "NULL"} {
  stop "the OR2 [$or_gate getName] does not take access_done on one input and another net on the other"
}
set reset_net [$reset_input getNet]
set net $reset_net
set inversions 0
set path {}
while {1} {
  set source [driver_of $net]
  set inst [$source getInst]
  lappend path [$inst getName]
  if {[regexp {^(SDF|DFF)} [master_of $inst]]} break
  if {![regexp {^(BUF|INV|HB)} [master_of $inst]] || [llength $path] > 20} {
    stop "the OR2's other input comes from [$inst getName], a [master_of $inst], not the reset synchronizer"
  }
  if {[regexp {^INV} [master_of $inst]]} {
    incr inversions
  }
  set net [[lindex [inputs_of $inst] 0] getNet]
}
if {![named $inst $::env(FIX_RESET)]} {
  stop "the OR2's other input comes from the register [$inst getName], not $::env(FIX_RESET)"
}
if {[[$source getMTerm] getName] eq "QN"} {
  incr inversions
}
if {$inversions % 2 == 0} {
  stop "the OR2's other input is the synchronized reset itself, not its inverse"
}

puts $report "gate [$gate getName] [master_of $gate]"
puts $report "old_enable [$old_net getName]"
puts $report "or2 [$or_gate getName] [master_of $or_gate] [[$driver getMTerm] getName]"
puts $report "reset_input [[$reset_input getMTerm] getName] [$reset_net getName] [join $path { <- }]"
puts $report "nor2 [$nor_gate getName] [master_of $nor_gate]"
puts $report "access_done [$done_net getName]"

# RECONNECTION
# The OR2 stays in place with its output open, as a free spare's is, and its old net goes with its wire.
puts $report "removed [$old_net getName]"
$enable disconnect
$enable connect $done_net
$driver disconnect
if {[$old_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$old_net getWire]
}
odb::dbNet_destroy $old_net
puts $report "route [$done_net getName] [$done_net getITermCount] pins"
close $report

write_db $::env(FIX_OUT_ODB)
write_def $::env(FIX_OUT_DEF)
