#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit_phase}
rtl=$root/rtl/branch
bench=$root/tests/unit/phase
mkdir -p "$out"
passed=0
failed=0

build() {
    local top=$1
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
        --top-module "$top" -Mdir "$out/obj_$top" "$@" > "$out/$top.build.log" 2>&1
}

check() {
    local name=$1
    local log=$2
    shift 2
    "$@" > "$log" 2>&1
    if grep -qx 'BENCH PASS' "$log"; then
        passed=$((passed + 1))
        echo "PASS $name: $(grep -m1 'checks' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $log)"
        grep -m5 'BENCH FAIL' "$log"
    fi
}

phase_rtl=("$rtl/branch_phase.v" "$rtl/branch_descrambler.v" "$rtl/branch_freq.v" "$rtl/branch_snr.v" "$rtl/branch_sine_table.v")

# sine table against its generator
if python3 "$root/scripts/gen_sine_table.py" --check; then
    passed=$((passed + 1))
    echo "PASS sine table matches its generator"
else
    failed=$((failed + 1))
    echo "FAIL sine table"
fi

# benches with their own references
for unit in descrambler freq snr; do
    top=branch_${unit}_tb
    if build "$top" "$bench/$top.sv" "$rtl/branch_$unit.v"; then
        check "$unit" "$out/$top.log" "$out/obj_$top/V$top"
    else
        failed=$((failed + 1))
        echo "FAIL $unit does not build (see $out/$top.build.log)"
    fi
done

# phase unit against the partition cases and traces of its own
traces=(
    "pilots --scenario pilots"
    "mixed --scenario mixed --seed 2 --code 7 --gap 0.1"
    "long --scenario long --seed 3 --code 262000 --frequency=-5e-5 --snr 25 --gap 0 --phase-gain 0xa2 --freq-shift 7"
    "clean --scenario pilots --seed 8 --frequency 0 --snr 35 --level 1400 --phase-gain 0xc5 --freq-shift 11"
    "hot --scenario pilots --seed 5 --gap 0.5 --frequency 1e-3 --snr 8 --level 1800 --phase-gain 0x41 --freq-shift 0"
)
phase=$out/obj_branch_phase_tb/Vbranch_phase_tb
if build branch_phase_tb "$bench/branch_phase_tb.sv" "${phase_rtl[@]}"; then
    cases=("$root"/tests/cases/branch_*/frm.hex)
    if [ ! -e "${cases[0]}" ]; then
        failed=$((failed + 1))
        echo "FAIL no partition cases in tests/cases"
    fi
    for case in "${cases[@]}"; do
        [ -e "$case" ] || continue
        case=$(dirname "$case")
        check "phase $(basename "$case")" "$out/phase_$(basename "$case").log" "$phase" "+case=$case"
    done
    for entry in "${traces[@]}"; do
        read -r name options <<< "$entry"
        # shellcheck disable=SC2086
        if python3 "$bench/phase_trace.py" "$out/trace_$name" $options > "$out/trace_$name.log" 2>&1; then
            check "phase trace $name" "$out/phase_trace_$name.log" "$phase" "+case=$out/trace_$name" +freq
        else
            failed=$((failed + 1))
            echo "FAIL trace $name (see $out/trace_$name.log)"
        fi
    done
    check "phase trace mixed, reset at symbol 3000" "$out/phase_restart.log" "$phase" "+case=$out/trace_mixed" +freq +restart=3000
else
    failed=$((failed + 1))
    echo "FAIL phase does not build (see $out/branch_phase_tb.build.log)"
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
