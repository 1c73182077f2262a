#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_front}
mkdir -p "$work"
cd "$root"

# --lanes N builds against a copy of the package with LANES = N
package=rtl/je_pkg.sv
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $package)
if [ "${1:-}" = "--lanes" ]; then
  lanes=$2
  package=$work/je_pkg.sv
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/je_pkg.sv > "$package"
fi
if ! grep -q "localparam int LANES = $lanes;" "$package" || [ "$lanes" -lt 1 ]; then
  echo "no lane count in $package"
  echo "0 passed, 1 failed"
  exit 1
fi

sources="$package $(ls rtl/*_pkg.sv | grep -v '^rtl/je_pkg\.sv$') $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls models/*.sv)"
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
  limit=$2
  shift 2
  mkdir -p "$work/$name"
  if ! PYTHONPATH="$root" python3 tests/unit/front/gen.py --out "$work/$name" --lanes "$lanes" "$@" > /dev/null; then
    echo "$name: no stimulus"
    failed=$((failed + 1))
    return
  fi
  (cd "$work/$name" && "$work/obj/Vtb_je_slice_front" > sim.log 2>&1)
  if python3 tests/unit/front/compare.py "$work/$name" sim.log returns $limit > "$work/$name/compare.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -h "cycles per quartet" "$work/$name/compare.log"
  echo "$name: $(tail -1 "$work/$name/compare.log")"
}

for seed in 1 2 3 4; do
  run "random_$seed" "" --seed "$seed" --batches 6
done
run reset_11 "" --seed 11 --reset
run reset_12 "" --seed 12 --reset
run rate_near $((100 / lanes)) --seed 5 --rate near
run rate_far $((100 / lanes)) --seed 5 --rate far

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
