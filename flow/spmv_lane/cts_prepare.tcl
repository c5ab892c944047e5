set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated as M5 (19 ohm/um), not by the platform's clock figure of 51 ohm/um, since the tree
# is routed on M4 to M6.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The memories' clock pins leave the net here, so the tree is balanced for the registers alone. The tree step's
# closing hook puts each memory on a leaf buffer of its own at the registers' depth, to keep the memory inputs'
# hold repair short.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr memory_pins
  }
}
puts "Clock: $memory_pins memory clock pins held off the tree"
