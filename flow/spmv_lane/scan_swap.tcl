set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every flop becomes its scan twin, with the same name and nets and SE on scan_en. The kit's scan flops have no
# asynchronous reset, so the reset synchronizer's flops keep theirs and stay out of the chains. SI stays open
# until the chains are stitched by location after global placement.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable [$block findNet scan_en]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    if {[string match DFF* $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, [llength $left] left as they are"
foreach name $left {
  puts "  non-scan flop $name"
}
