set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "the port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc move_to {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN FLOPS IN PLACEMENT ORDER
# The flops are taken in stripes 5 um tall, west to east and east to west in turn, so that each chain link is
# short. The order is then cut into as many chains of equal length as there are scan inputs.
set stripe [expr {5 * $units}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    set row [expr {$y / $stripe}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $item 2 }]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || [llength $flops] < $chains} {
  error "[llength $flops] scan flops and $chains scan inputs"
}

# CHAINS
# A chain never ends on a synchronizer's first stage, which may feed only its second stage.
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  set link 0
  foreach inst $members {
    move_to [$inst findITerm SI] $previous
    set previous [output_net $block $inst QN "scan_chain${chain}_link[incr link]"]
  }

  # The RTL ties scan_out low. Its driver goes, and a buffer passes the chain's last flop to the port.
  set out [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [lmap pin [$driver getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
  lassign [center [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  puts "Scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

global_connect
