#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FP_BUILD:-build/fp/sim}
vectors=${FP_VECTORS:-tests/cases/fp}
jobs=${FP_JOBS:-2}
mkdir -p "$build"

passed=0
failed=0
for unit in fp32_fma fp32_mul fp64_add fp64_fma fp32_to_fp64; do
    bench=tb_je_$unit
    sources=(rtl/je_pkg.sv rtl/je_fp_lzc.sv rtl/je_fp_round.sv rtl/je_$unit.sv tests/fp/$bench.sv)
    log=$build/$bench.log

    if ! verilator --binary --timing -Wall -Wno-UNUSEDPARAM -j "$jobs" \
            --top-module "$bench" -Mdir "$build/$bench" "${sources[@]}" > "$log" 2>&1; then
        echo "FAIL $unit: build, see $log"
        failed=$((failed + 1))
        continue
    fi

    "$build/$bench/V$bench" +vectors="$vectors/$unit.vec" >> "$log" 2>&1
    status=$?
    summary=$(grep '^RESULT' "$log" | tail -1)
    grep '^MISMATCH' "$log" | head -5
    if [ $status -eq 0 ] && [[ $summary =~ vectors=([0-9]+)\ mismatches=0$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
        echo "PASS $unit: ${BASH_REMATCH[1]} vectors"
        passed=$((passed + 1))
    else
        echo "FAIL $unit: ${summary:-no result, see $log}"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
