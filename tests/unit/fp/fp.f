rtl/spmv_pkg.sv
rtl/spmv_fp_mul.sv
rtl/spmv_fp_add.sv
rtl/spmv_lane_mac.sv
rtl/spmv_lane_checksum.sv
