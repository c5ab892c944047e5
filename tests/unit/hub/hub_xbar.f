rtl/spmv_pkg.sv
rtl/spmv_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/spmv_hub_request_xbar.sv
rtl/spmv_hub_response_xbar.sv
tests/unit/hub/hub_xbar_tb.sv
