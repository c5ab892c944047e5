source $::env(STRIP_TCL)

# LANES
dict for {name origin} $strip_lanes {
  lassign $origin x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# The macro placer that follows leaves firm macros where they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
