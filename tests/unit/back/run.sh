#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_back}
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
rate=$((100 / lanes))

sources="$package rtl/je_back_pkg.sv models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
  rtl/je_clock_gate.sv rtl/je_regfile_128x64.sv rtl/je_regfile_64x64.sv rtl/je_fp_lzc.sv rtl/je_fp_round.sv rtl/je_fp32_fma.sv
  rtl/je_fp32_mul.sv rtl/je_fp32_to_fp64.sv rtl/je_fp64_add.sv rtl/je_level_file.sv rtl/je_recursion.sv rtl/je_rbank.sv
  rtl/je_crossbar.sv rtl/je_density_fetch.sv rtl/je_partial_sums.sv rtl/je_lane.sv rtl/je_contraction.sv rtl/je_jstore.sv
  rtl/je_drain.sv rtl/je_slice_back.sv"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_je_slice_back \
    -Mdir "$work/obj" $sources tests/unit/back/tb_je_slice_back.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
run() {
  name=$1
  generate=$2
  shift 2
  mkdir -p "$work/$name"
  if ! PYTHONPATH="$root" python3 tests/unit/back/gen.py --out "$work/$name" --lanes "$lanes" $generate > /dev/null; then
    echo "$name: no stimulus"
    failed=$((failed + 1))
    return
  fi
  if "$work/obj/Vtb_je_slice_back" +dir="$work/$name" "$@" > "$work/$name/sim.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$name: $(grep -h "cycles per quartet" "$work/$name/sim.log") $(grep -h "^RESULT" "$work/$name/sim.log")"
}

for seed in 1 2 3 4; do
  run "random_$seed" "--seed $seed --pairs 40" +stall=25 +grant=$seed
done
run backpressure "--seed 5 --pairs 30" +stall=50 +grant=300
run reset "--seed 6 --pairs 40" +reset_at=1500
for class in 04 13 22 31 40; do
  run "rate_$class" "--seed 7 --class $class --pairs 24 --kets 6 --pairs-per-batch 4" +rate=$rate
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
