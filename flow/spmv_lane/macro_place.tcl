source $::env(LANE_PLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACROS
# A slot names a master and part of the wrapper's instance name, so each memory is found by query.
foreach slot $plan_macros {
  lassign $slot master role x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${role}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "the slot $role of $master matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "[$inst getName] has no slot in the floorplan"
  }
}

# KEEP-OUTS
foreach box $plan_soft_keepouts {
  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
