#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/hub_rtl/unit}
threads=${THREADS:-2}

cd "$root"
mkdir -p "$out"
passed=0
failed=0

run_bench() {
  name=$1
  shift
  suffix=$(echo "$*" | tr -d '+' | tr ' =' '_-')
  log="$out/$name${suffix:+_$suffix}.log"
  "$out/$name/$name" "$@" > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 "Error\|FAIL\|Assertion" "$log" || tail -5 "$log"
  fi
  grep "^mode\|^read:" "$log" | tail -1 || true
}

# BUILD
for name in hub_xbar hub_stream; do
  verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module "${name}_tb" \
    -Mdir "$out/$name" -o "$name" -f "$here/$name.f" > "$out/$name.build.log" 2>&1
done

# CROSSBARS
for mode in uniform spread hotspot; do
  run_bench hub_xbar "+mode=$mode"
done

# LOAD AND RESULT PATHS
run_bench hub_stream
run_bench hub_stream +latency=1
run_bench hub_stream +ready_percent=60
run_bench hub_stream +latency=6 +ready_percent=90

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
