rtl/spmv_pkg.sv
rtl/spmv_sync.sv
rtl/spmv_reset_sync.sv
rtl/spmv_clock_gate.sv
rtl/spmv_sram_256x64.sv
rtl/spmv_sram_256x32.sv
rtl/spmv_fp_mul.sv
rtl/spmv_fp_add.sv
rtl/spmv_lane_mac.sv
rtl/spmv_lane_checksum.sv
rtl/spmv_lane_load.sv
rtl/spmv_lane_streamer.sv
rtl/spmv_lane_gather_queue.sv
rtl/spmv_lane_bank_server.sv
rtl/spmv_lane_readback.sv
rtl/spmv_lane_monitor.sv
rtl/spmv_lane.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x64.v
tests/unit/lane/spmv_lane_tb.sv
