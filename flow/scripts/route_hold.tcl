# HOLD AFTER ROUTING
# Placement estimates can overstate a short wire, so a path that met hold at the tree step can miss it once
# routed. The hook runs after detailed routing: it extracts the routed wires, and only if a hold slack at either
# corner lies below ROUTE_HOLD_MARGIN (ps) it buffers the failing ends, places the new cells with every other cell
# locked, and routes the nets that they touch.
set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc route_hold_slack {} {
  list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]
}

# The port budgets count from the registers' mean clock arrival, which routing moves, so the constraints are read
# again on the routed tree.
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(ROUTE_HOLD_SDC)
set_propagated_clock [all_clocks]
lassign [route_hold_slack] slow fast
puts [format "route hold before: slow %.1f ps, fast %.1f ps" $slow $fast]

if {min($slow, $fast) < $margin} {
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  source $::env(ROUTE_HOLD_LAYERS)
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $margin
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }

  # PLACEMENT OF THE NEW CELLS
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # ROUTING OF THE TOUCHED NETS
  set touched {}
  foreach inst $added {
    $inst rename route_hold_[$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  puts "route hold: [llength $added] cells added, [dict size $touched] nets routed again"

  # RELEASED CELLS
  set moved 0
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $state} {
      puts "route hold: $name changed from $state"
      incr moved
    }
  }
  if {$moved} {
    error "route hold: $moved cells of the routed layout were moved, resized or removed"
  }

  extract_parasitics -ext_model_file $rules
  lassign [route_hold_slack] slow fast
  puts [format "route hold after: slow %.1f ps, fast %.1f ps" $slow $fast]
}
