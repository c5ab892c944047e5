# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit memories have a typical view only, so their delays take twice the derate of the cells.
# They are loaded only when both levels are timed flat.
if {[llength [get_lib_cells -quiet */fakeram*]] > 0} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both resets assert asynchronously and release through a synchronizer in each domain and lane, so their
# inputs are only bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# Each lane synchronizes its own reset, and its view checks only the release, so the lanes' reset pins are
# bounded as ends of their own.
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_lane*/rst_n]

source /opt/signoff/sdc.tcl

# LOAD STREAM, CLK
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 560 [get_ports {ld_data* ld_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {ld_data* ld_valid}]
set_output_delay {*}$core_outside -max 560 [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready]

# RESULT STREAM AND CHECK STATUS, CLK
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {res_data* res_valid chk_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data* res_valid chk_*}]

# SCAN, CLK
# The chains take the result stream's budget, so that they also hold at the core period.
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# APB, PCLK
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
