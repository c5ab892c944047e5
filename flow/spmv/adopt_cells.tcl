# FENCE MEMBERS
# Cells that repair adds after the fences are made join no group, and legalization would push them out of every
# fence into the north channel, far from their nets. Each one that repair put inside a fence joins that fence
# before cells are legalized.
set block [ord::get_db_block]
set adopted 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
}
puts "fences: $adopted added cells joined the fence they stand in"
