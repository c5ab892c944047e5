set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures {}

# MACRO LEGALITY
# A macro must lie inside the core on the manufacturing grid, keep its pins on a side edge (R0 or MY), face
# them away from the core edge and overlap no other macro.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed in place"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name is [$inst getOrient], and only R0 and MY keep its pins on a side edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  if {$pins_west && [$box xMin] <= [$core xMin] || !$pins_west && [$box xMax] >= [$core xMax]} {
    lappend failures "$name faces its pins into the core edge"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] macro placement faults"
}
puts "Macros: [llength $macros] placed legally"
