#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/fp/unit}
threads=${THREADS:-2}
seed=${SEED:-1}

# VECTORS
cd "$root"
mkdir -p "$out"
python3 "$here/fp_vectors.py" "$out/vectors" --count "${COUNT:-300000}" --blocks "${BLOCKS:-200}" --seed "$seed"

# BENCHES
passed=0
failed=0
run_bench() {
  name=$1
  top=$2
  parameters=$3
  shift 3
  verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module "$top" $parameters \
    -Mdir "$out/$name" -o "$name" -f "$here/fp.f" "$here/$top.sv" > "$out/$name.build.log" 2>&1
  "$out/$name/$name" "+seed=$seed" "$@" > "$out/$name.log" 2>&1 || true
  if grep -q "^$name: [0-9]* passed, 0 failed" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 20 "vector\|expected\|Assertion\|Error" "$out/$name.log" || tail -5 "$out/$name.log"
  fi
  grep "^$name:" "$out/$name.log" || true
}

run_bench fp_mul fp_unit_tb -GMULTIPLY=1 "+vectors=$out/vectors/fp_mul.vec"
run_bench fp_add fp_unit_tb -GMULTIPLY=0 "+vectors=$out/vectors/fp_add.vec"
run_bench lane_mac lane_mac_tb "" "+schedule=$out/vectors/mac.vec" "+writes=$out/vectors/mac_y.vec"
run_bench lane_checksum lane_checksum_tb "" "+schedule=$out/vectors/checksum.vec"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
