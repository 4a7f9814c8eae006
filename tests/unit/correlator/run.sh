#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_corr
bench=$root/tests/unit/correlator
rtl=$root/rtl/branch
jobs=${JOBS:-2}

correlator_rtl="$rtl/branch_corr_diff.v $rtl/branch_corr_sof.v $rtl/branch_corr_ref.v $rtl/branch_pls_slicer.v
    $rtl/branch_pls_decoder.v $rtl/branch_pls_count.v $rtl/branch_tracker.v $rtl/branch_correlator.v"

passed=0
failed=0

run() {
    local name=$1
    local top=$2
    local sources=$3
    shift 3
    mkdir -p "$build/$name"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
            --top-module "$top" -Mdir "$build/$name" "$@" $sources > "$build/$name/build.log" 2>&1; then
        echo "$name: build failed, see $build/$name/build.log"
        failed=$((failed + 1))
        return
    fi
    if "$build/$name/V$top" > "$build/$name/run.log" 2>&1; then
        echo "$name: $(grep -E '^[0-9]+ passed' "$build/$name/run.log")"
        passed=$((passed + 1))
    else
        echo "$name: FAILED, see $build/$name/run.log"
        grep -m 5 FAIL "$build/$name/run.log"
        failed=$((failed + 1))
    fi
}

run pls_decoder pls_decoder_tb "$bench/pls_decoder_tb.sv $rtl/branch_pls_decoder.v $rtl/branch_pls_count.v"
run corr_sof corr_sof_tb "$bench/corr_sof_tb.sv $rtl/branch_corr_sof.v"
run correlator_200 correlator_tb "$bench/correlator_tb.sv $correlator_rtl" -GTHRESHOLD=200
run correlator_150 correlator_tb "$bench/correlator_tb.sv $correlator_rtl" -GTHRESHOLD=150

echo "$passed passed, $failed failed"
test "$failed" -eq 0
