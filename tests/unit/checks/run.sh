#!/bin/sh
set -eu

# SETTINGS
rtl=${RTL:-build/eco/rtl}
out=${OUT:-build/eco_unit}
threads=${THREADS:-2}
mkdir -p "$out"

# BUILD
verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module spmv_apb_checks_tb --Mdir "$out/verilator" -o checks_tb \
  "$rtl/spmv_pkg.sv" "$rtl/spmv_sync.sv" "$rtl/spmv_reset_sync.sv" "$rtl/spmv_clock_gate.sv" \
  tb/models/ICGx1_ASAP7_75t_L.v "$rtl/spmv_apb.sv" tests/unit/checks/spmv_apb_checks_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# Mostly failing checks carry FAILED past the wrap too.
failed=0
for seed in 1 2; do
  log="$out/seed_$seed.log"
  "$out/verilator/checks_tb" +seed="$seed" > "$log" 2>&1 || true
  if [ "$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -1)" = "BENCH PASS" ] && ! grep -q "ERROR" "$log"; then
    echo "PASS seed $seed: $(grep 'CHECKS reads' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed"
    grep -m 10 "ERROR\|%Error" "$log" || tail -5 "$log"
  fi
done
[ "$failed" -eq 0 ]
