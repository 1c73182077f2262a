#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_top}
here=tests/unit/top
mkdir -p "$work"
cd "$root"

packages="rtl/je_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/je_pkg\.sv$')"
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
options="--binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_je_top_spine"

passed=0
failed=0

build() {
  name=$1
  shift
  if ! verilator $options -Mdir "$work/$name" "$@" $here/tb_je_top_spine.sv > "$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log"
    return 1
  fi
}

run() {
  name=$1
  build=$2
  seed=$3
  shift 3
  mkdir -p "$work/$name"
  if ! PYTHONPATH="$root" python3 $here/gen.py --seed "$seed" --out "$work/$name"; then
    echo "$name: no stimulus"
    failed=$((failed + 1))
    return
  fi
  if (cd "$work/$name" && "$work/$build/Vtb_je_top_spine" +verilator+seed+$seed $(cat plusargs.txt) "$@" > sim.log 2>&1) \
      && PYTHONPATH="$root" python3 $here/compare.py "$work/$name" $compare > "$work/$name/compare.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$name: $(grep -h "FAIL\|rate\|bench:" "$work/$name/sim.log" | tr '\n' ' ')$(tail -1 "$work/$name/compare.log" 2>/dev/null)"
}

# the spine with behavioural slices, which check the slice port rules
if build stand_in $packages $(echo "$modules" | grep -v '^rtl/je_slice\.sv$') models/*.sv $here/je_slice_stand_in.sv; then
  compare=""
  for seed in 1 2 3; do
    run "stand_in_$seed" stand_in "$seed" +stand_in
  done
else
  failed=$((failed + 1))
fi

# the whole block, against the model from input beats to output beats
if build block $packages $modules models/*.sv; then
  compare="--engine"
  for seed in 1 2; do
    run "block_$seed" block "$seed"
  done
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
