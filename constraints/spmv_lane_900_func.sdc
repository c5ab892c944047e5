# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Functional mode holds scan enable low, so the flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source constraints/spmv_lane_900_ports.sdc
