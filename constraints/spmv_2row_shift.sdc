# CLOCKS
# Both clocks come from one tester clock at 10 ns during scan shift, so the chains' steps between the two domains
# are timed like any other path, hold included.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# MODE
# Shift mode holds scan enable high, so every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# PORTS AND RESETS
source constraints/spmv_2row_ports.sdc
