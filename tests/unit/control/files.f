rtl/spmv_pkg.sv
rtl/spmv_sync.sv
rtl/spmv_reset_sync.sv
rtl/spmv_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/spmv_fp_add.sv
rtl/spmv_fp_mul.sv
rtl/spmv_apb.sv
rtl/spmv_hub_sequencer.sv
rtl/spmv_hub_check.sv
rtl/spmv_hub_control.sv
tests/unit/control/spmv_hub_control_tb.sv
