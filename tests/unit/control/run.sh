#!/bin/sh
set -e

# SETTINGS
seeds=${SEEDS:-4}
out=${BUILD:-build}/control_rtl
mkdir -p "$out"

# LINT
verilator --lint-only -Wall --top-module spmv_hub_control tests/unit/control/lint.vlt \
  rtl/spmv_pkg.sv rtl/spmv_sync.sv rtl/spmv_reset_sync.sv rtl/spmv_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_L.v rtl/spmv_fp_add.sv rtl/spmv_fp_mul.sv rtl/spmv_apb.sv \
  rtl/spmv_hub_sequencer.sv rtl/spmv_hub_check.sv rtl/spmv_hub_control.sv

# CASES AND BUILD
python3 tests/unit/control/check_cases.py "$out/check_cases.hex" 1
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module spmv_hub_control_tb -f tests/unit/control/files.f \
  --Mdir "$out/verilator" -o control_tb

# RUNS
for seed in $(seq 1 "$seeds"); do
  "$out/verilator/control_tb" +seed="$seed" +cases="$out/check_cases.hex"
done
