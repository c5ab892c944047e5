# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Shift mode holds scan enable high, so every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source constraints/spmv_lane_900_ports.sdc
