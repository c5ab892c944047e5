# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit memories have a typical view only, so their delays take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESET AND LANE NUMBER
# The reset asserts asynchronously and releases through the lane's own synchronizer, so its input is only bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The top ties lane_id to the lane's position and it never changes, so its input is only bounded too.
set_max_delay 1111 -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]

# OWN BUNDLE, BROADCAST TAP AND SCAN
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered_inputs [get_ports {gq_rsp* bs_req* rb_cmd* bc_h* scan_in*}]
set registered_outputs [get_ports {gq_req* bs_rsp* rb_data* scan_out*}]
set_input_delay {*}$outside -max 780 $registered_inputs
set_input_delay {*}$outside -min 25 $registered_inputs
set_output_delay {*}$outside -max 780 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# BROADCAST FEEDTHROUGH
# bc_h also feeds the tap registers, so its crossing is held by the output budget: 1111 - 40 - 780 - 120 = 171 ps.
set_output_delay {*}$outside -max 171 [get_ports bc_f*]
set_output_delay {*}$outside -min 0 [get_ports bc_f*]

# SLOT AND EXTERNAL FEEDTHROUGHS
# Each crossing of a lane is combinational and owns 120 ps of the flight between lanes, so these ports carry no clocked budget.
set_max_delay 120 -from [get_ports ftu_f*] -to [get_ports ftu_h*]
set_max_delay 120 -from [get_ports xu_f*] -to [get_ports xu_h*]
set_max_delay 120 -from [get_ports ftd_h*] -to [get_ports ftd_f*]
set_max_delay 120 -from [get_ports xd_h*] -to [get_ports xd_f*]
