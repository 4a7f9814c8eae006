#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_corr}
bench=$root/tests/unit/correlator
rtl=$root/rtl/branch
jobs=${JOBS:-2}

correlator_rtl="$rtl/branch_corr_diff.v $rtl/branch_corr_sof.v $rtl/branch_corr_ref.v $rtl/branch_pls_slicer.v
    $rtl/branch_pls_decoder.v $rtl/branch_pls_count.v $rtl/branch_tracker.v $rtl/branch_correlator.v"

passed=0
failed=0

compile() {
    local name=$1
    local top=$2
    local sources=$3
    shift 3
    mkdir -p "$build/$name"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
        --top-module "$top" -Mdir "$build/$name" "$@" $sources > "$build/$name/build.log" 2>&1
}

execute() {
    local name=$1
    local binary=$2
    local log=$3
    shift 3
    if "$binary" "$@" > "$log" 2>&1; then
        echo "$name: $(grep -E '^[0-9]+ passed' "$log")"
        passed=$((passed + 1))
    else
        echo "$name: FAILED, see $log"
        grep -m 5 FAIL "$log"
        failed=$((failed + 1))
    fi
}

run() {
    local name=$1
    local top=$2
    if compile "$@"; then
        execute "$name" "$build/$name/V$top" "$build/$name/run.log"
    else
        echo "$name: build failed, see $build/$name/build.log"
        failed=$((failed + 1))
    fi
}

run pls_decoder pls_decoder_tb "$bench/pls_decoder_tb.sv $rtl/branch_pls_decoder.v $rtl/branch_pls_count.v"
run corr_sof corr_sof_tb "$bench/corr_sof_tb.sv $rtl/branch_corr_sof.v"
run corr_diff corr_diff_tb "$bench/corr_diff_tb.sv $rtl/branch_corr_diff.v"
run correlator_200 correlator_tb "$bench/correlator_tb.sv $correlator_rtl" -GTHRESHOLD=200
run correlator_150 correlator_tb "$bench/correlator_tb.sv $correlator_rtl" -GTHRESHOLD=150

# resets in mid-frame at each lane count, on the case that locks first
for lags in 26 13 52; do
    name=reset_$lags
    if compile "$name" correlator_reset_tb "$bench/correlator_reset_tb.sv $correlator_rtl" -GLAGS=$lags; then
        execute "$name" "$build/$name/Vcorrelator_reset_tb" "$build/$name/run.log" +case="$root/tests/cases/branch_weak_signal"
    else
        echo "$name: build failed, see $build/$name/build.log"
        failed=$((failed + 1))
    fi
done

# the model's partition cases at each lane count, those of 52 written here by the model
mkdir -p "$build"
lag_cases=$build/lag_cases
if ! python3 "$bench/lag_cases.py" --output "$lag_cases" > "$build/lag_cases.log" 2>&1; then
    echo "lag_cases: generation failed, see $build/lag_cases.log"
    failed=$((failed + 1))
fi

for lags in 26 13 52; do
    name=cases_$lags
    if ! compile "$name" correlator_case_tb "$bench/correlator_case_tb.sv $correlator_rtl" -GLAGS=$lags; then
        echo "$name: build failed, see $build/$name/build.log"
        failed=$((failed + 1))
        continue
    fi
    source=$root/tests/cases
    if [ "$lags" -eq 52 ]; then
        source=$lag_cases
    fi
    cases=$(ls -d "$source"/branch_* 2>/dev/null)
    if [ -z "$cases" ]; then
        echo "$name: no partition case in $source"
        failed=$((failed + 1))
    fi
    for folder in $cases; do
        symbols=$(wc -l < "$folder/ontime.hex")
        execute "$name $(basename "$folder")" "$build/$name/Vcorrelator_case_tb" "$build/$name/$(basename "$folder").log" \
            +case="$folder" +symbols="$symbols"
    done
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
