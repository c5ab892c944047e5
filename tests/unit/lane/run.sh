#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/lane_rtl/unit}
threads=${THREADS:-2}

# BUILD
cd "$root"
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module spmv_lane_tb \
  -Mdir "$out/obj" -o spmv_lane_tb -f "$here/lane.f" > "$out/build.log" 2>&1

# RUNS
passed=0
failed=0
for lane in 5 2; do
  python3 "$here/make_vectors.py" --lane "$lane" --out "$out/vectors$lane"
  for hub in fixed random; do
    log="$out/lane$lane-$hub.log"
    "$out/obj/spmv_lane_tb" "+vectors=$out/vectors$lane" "+lane=$lane" "+$hub" > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -m 20 "ERROR\|FAIL\|Assertion" "$log" || tail -5 "$log"
    fi
    grep "^lane" "$log" || true
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
