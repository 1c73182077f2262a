#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_front}
mkdir -p "$work"
cd "$root"

sources="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls models/*.sv)"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_je_slice_front \
    -Mdir "$work/obj" $sources tests/unit/front/tb_je_slice_front.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
run() {
  name=$1
  shift
  mkdir -p "$work/$name"
  if ! PYTHONPATH="$root" python3 tests/unit/front/gen.py --out "$work/$name" "$@" > /dev/null; then
    echo "$name: no stimulus"
    failed=$((failed + 1))
    return
  fi
  (cd "$work/$name" && "$work/obj/Vtb_je_slice_front" > sim.log 2>&1)
  if python3 tests/unit/front/compare.py "$work/$name" sim.log returns > "$work/$name/compare.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$name: $(tail -1 "$work/$name/compare.log")"
}

for seed in 1 2 3 4; do
  run "random_$seed" --seed "$seed" --batches 6
done
run reset_11 --seed 11 --reset
run reset_12 --seed 12 --reset
run rate_near --seed 5 --rate near
run rate_far --seed 5 --rate far

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
