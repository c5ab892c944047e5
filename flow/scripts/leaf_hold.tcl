# INPUTS
# One database, mode and corner a session. The session on the start database writes its figures to LEAF_OUT, and
# the session on the ECO's database also reads the start's figures (LEAF_START) and compares.
set inputs [concat $::env(LEAF_LIBERTY) [list $::env(LEAF_ODB) $::env(LEAF_SDC) $::env(LEAF_SPEF) $::env(LEAF_CHANGES)]]
set compare [info exists ::env(LEAF_START)]
if {$compare} {
  lappend inputs $::env(LEAF_START)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "LEAF missing input $file"
    exit 2
  }
}
set label "$::env(LEAF_MODE) $::env(LEAF_CORNER)"
if {$compare} {
  set loss_limit $::env(LEAF_LOSS_LIMIT)
  if {![string is double -strict $loss_limit]} {
    puts "LEAF loss limit '$loss_limit' is not a number of ps"
    exit 2
  }
}

# LEAVES
# A leaf line gives a spare flop, the leaf net that clocks it, the leaf's buffer and its distance from the flop.
set leaves {}
set stream [open $::env(LEAF_CHANGES)]
while {[gets $stream line] >= 0} {
  if {![regexp {^leaf(\s|$)} $line]} continue
  if {![regexp {^leaf (\S+) (\S+) (\S+) ([0-9.]+)$} $line -> flop net buffer distance]} {
    puts "LEAF unparsed line in $::env(LEAF_CHANGES): $line"
    exit 2
  }
  if {$net ni $leaves} {
    lappend leaves $net
    set spares($net) {}
    set buffers($net) $buffer
  }
  lappend spares($net) $flop
}
close $stream
if {![llength $leaves]} {
  puts "LEAF no leaf line in $::env(LEAF_CHANGES)"
  exit 2
}

# START FIGURES
if {$compare} {
  set stream [open $::env(LEAF_START)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines 0] ne "session $::env(LEAF_MODE) $::env(LEAF_CORNER)"} {
    puts "LEAF $::env(LEAF_START) is not of $label: [lindex $lines 0]"
    exit 2
  }
  set start [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^leaf (\S+) registers ([0-9]+) to (-?[0-9.]+) from (-?[0-9.]+)$} $line -> net count into out]} {
      puts "LEAF unparsed line in $::env(LEAF_START): $line"
      exit 2
    }
    dict set start $net [list $count $into $out]
  }
}

# DESIGN
foreach file $::env(LEAF_LIBERTY) {
  read_liberty $file
}
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)

# HOLD BY LEAF
# The worst hold slack of the paths that end at any register of the leaf, and of those that start at one.
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name $pin]) 1
}

proc worst_hold {option cells} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack $option $cells] 0]
  if {$path eq ""} {
    return {}
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return {}
  }
  list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set output [open $::env(LEAF_OUT) w]
puts $output "session $::env(LEAF_MODE) $::env(LEAF_CORNER)"
set failures 0
set worst_slack ""
set largest_loss ""
foreach net $leaves {
  set leaf [get_nets -quiet $net]
  if {$leaf eq ""} {
    puts "LEAF $label no leaf net $net in the database"
    exit 2
  }
  set cells {}
  set names {}
  set driver {}
  foreach pin [get_pins -of_objects $leaf] {
    if {[get_property $pin direction] eq "output"} {
      lappend driver [get_full_name [get_cells -of_objects $pin]]
    }
    if {[info exists register_clock([get_full_name $pin])]} {
      set cell [get_cells -of_objects $pin]
      lappend cells $cell
      lappend names [get_full_name $cell]
    }
  }
  if {$driver ne [list $buffers($net)]} {
    puts "LEAF $label $net is driven by '$driver', not by $buffers($net)"
    exit 2
  }
  if {![llength $cells]} {
    puts "LEAF $label no register on $net"
    exit 2
  }
  foreach side {to from} {
    set worst($side) [worst_hold -$side $cells]
    if {![llength $worst($side)]} {
      puts "LEAF $label no timed hold path $side the registers of $net"
      exit 2
    }
    puts [format "  %-60s %-4s %7.1f ps  %s -> %s" $net $side {*}$worst($side)]
  }
  set into [lindex $worst(to) 0]
  set out [lindex $worst(from) 0]
  puts $output [format "leaf %s registers %d to %.2f from %.2f" $net [llength $cells] $into $out]

  if {!$compare} {
    puts [format "LEAF %-11s start %-40s registers %4d  to %6.1f ps  from %6.1f ps" $label $net [llength $cells] \
      $into $out]
    continue
  }

  # Comparison with the start, where the leaf must have had exactly the registers less its spare flops.
  if {![dict exists $start $net]} {
    puts "LEAF $label $net has no figures in $::env(LEAF_START)"
    exit 2
  }
  lassign [dict get $start $net] start_count start_into start_out
  foreach flop $spares($net) {
    if {$flop ni $names} {
      puts "LEAF $label spare flop $flop is not a register on $net"
      exit 2
    }
  }
  if {[llength $cells] != $start_count + [llength $spares($net)]} {
    puts "LEAF $label $net has [llength $cells] registers, the start $start_count and [llength $spares($net)] spare flops"
    exit 2
  }
  set verdict {}
  foreach {side before after} [list to $start_into $into from $start_out $out] {
    set change [expr {$after - $before}]
    if {$after < 0} {
      lappend verdict "$side negative"
    }
    if {-$change > $loss_limit} {
      lappend verdict [format "%s %.1f ps worse" $side [expr {-$change}]]
    }
    if {$worst_slack eq "" || $after < $worst_slack} {
      set worst_slack $after
    }
    if {$largest_loss eq "" || -$change > $largest_loss} {
      set largest_loss [expr {-$change}]
    }
    set figures($side) [format "%6.1f -> %6.1f ps (%+5.1f)" $before $after $change]
  }
  if {[llength $verdict]} {
    incr failures
  } else {
    set verdict ok
  }
  puts [format "LEAF %-11s %-40s registers %4d -> %4d  to %s  from %s  %s" $label $net $start_count [llength $cells] \
    $figures(to) $figures(from) [join $verdict ", "]]
}
close $output

# VERDICT
if {!$compare} {
  puts "LEAF $label start figures of [llength $leaves] leaves written"
  exit 0
}
set summary [format "LEAF %-11s %d leaves, worst hold %.1f ps, largest loss %.1f ps (limit %s ps)" $label \
  [llength $leaves] $worst_slack $largest_loss $loss_limit]
if {$failures} {
  puts "$summary: $failures leaves fail"
  exit 1
}
puts "$summary: passes"
