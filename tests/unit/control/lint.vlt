`verilator_config
lint_off -rule LATCH -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/spmv_pkg.sv"
