rtl/spmv_pkg.sv
rtl/spmv_reset_sync.sv
rtl/spmv_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/spmv_west_station.sv
rtl/spmv_hub_load.sv
rtl/spmv_hub_merge.sv
rtl/spmv_east_station.sv
tests/unit/hub/hub_stream_tb.sv
