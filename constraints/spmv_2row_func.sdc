# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# CLOCK CROSSINGS
# Every path between pclk and clk ends in a two-flop synchronizer or in a register that is read only after a
# synchronized handshake, so it is bounded to one core period instead of being timed between unrelated edges.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# MODE
# Functional mode holds scan enable low, so the flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORTS AND RESETS
source constraints/spmv_2row_ports.sdc
