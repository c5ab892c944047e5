set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops of the top whose names start with prefix, in stripes 5 um tall, west to east and back in turn.
proc scan_flops {block prefix stripe} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $prefix [$inst getName]]} {
      lassign [center $inst] x y
      set row [expr {$y / $stripe}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $item 2 }
}

# Puts the flops between the driver of net and every sink of net, in order. A synchronizer's first stage may
# feed only its second stage, so a segment never ends on one.
proc insert_segment {block net flops name} {
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set previous $net
  set link 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_link[incr link]"]
      $output connect $previous
    }
  }
  # The port buffers are kept from placement's changes, and give way only while they are reconnected.
  foreach iterm $sinks {
    set sink [$iterm getInst]
    set kept [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    $sink setDoNotTouch $kept
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  return [llength $flops]
}

# CHAINS
# Chain k runs from scan_in[k] through the west station, L0 to L3, the hub, L4 to L7 and the east station to
# scan_out[k]. Each segment of the top's own flops is cut from its region's placement order.
set stripe [expr {5 * $units}]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set segments {
  west u_west.* u_lane0 scan_in
  hub u_hub.* u_lane4 scan_in
  east u_east.* u_lane7 scan_out
}
foreach {segment prefix lane pin} $segments {
  set flops [scan_flops $block $prefix $stripe]
  set count [llength $flops]
  if {$count < $chains} {
    error "the $segment segment has $count scan flops for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set net [[[$block findInst $lane] findITerm "$pin\[$chain\]"] getNet]
    set length [insert_segment $block $net $members "scan_${segment}${chain}"]
    puts "Scan: chain $chain takes $length flops of the $segment segment"
  }
}
