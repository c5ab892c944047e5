source [file join [file dirname [info script]] eco_setup.tcl]

# SECOND ROUND
# The shift mode times the new chain steps, which the functional mode leaves out. Hold buffers go only on them
# and on what the first round added; every cell that the round starts with is locked while they are legalized.
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set released [read_start_state $::env(ECO_START_STATE)]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set held [hold_released $released 1]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "eco shift hold before repair: slow %.1f ps, fast %.1f ps" [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
hold_released $released 0

# NAMES
set added_here {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    $inst rename ${prefix}[$inst getName]
    lappend added_here $inst
  }
}
puts $report "shift_hold_cells [llength $added_here]"

# ROUTING
set touched {}
foreach inst $added_here {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts $report "shift_nets_rerouted [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 0

# FILL
filler_placement -prefix ${prefix}SHIFT_FILL_ $::env(ECO_FILL_CELLS)
global_connect
check_placement

# CHANGES
set changed_cells [check_released]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr added
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $report "cells_added_total $added"
close $report
write_db $::env(ECO_OUT_ODB)

# SLACK AFTER ROUTING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [format "eco shift hold after repair: slow %.1f ps, fast %.1f ps" [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast]]
if {$changed_cells} {
  error "eco: $changed_cells released cells moved, changed or vanished"
}
