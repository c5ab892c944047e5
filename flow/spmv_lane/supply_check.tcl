set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# Cells added since the grid was built get their supply pins here, then every supply pin of every instance
# must be on its net and each net must reach its pins on the grid.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts [join [lrange $floating 0 19] \n]
  error "[llength $floating] supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "Supplies: every supply pin connected, VDD and VSS in one piece"
