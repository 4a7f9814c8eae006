#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

CORES=8
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}

# tests on the RTL, and the mutants once a level's bench passes
step "RTL lint" make lint
step "alignment unit cases" make -C tests/unit/top align monitor_fails cut_fails counts_fails move_fails enable_fails \
    enable_fails_stopping first_symbols_fails reads_fails probe probe_fails build=$PWD/build/unit/top
for level in demod_branch sicuani_demod; do
    before=$failed
    step "$level bench and coverage" signoff run -j $CORES signoff/$level.toml --only lock,design,bench,coverage --out build/signoff/ci_$level
    if [ $failed -eq $before ]; then
        step "$level mutants" signoff run -j $CORES signoff/$level.toml --only mutants --out build/signoff/ci_${level}_mutants
    else
        echo "=== $level mutants: not run while the bench fails"
    fi
done

# partition to global placement
step "partition synthesis" make syn-branch
step "partition placement" make placed-branch
step "partition equivalence" make equiv-branch
step "partition early sign-off" make early-branch SIGNOFF_CORES=$CORES
step "partition early sign-off, 130 MHz" make early-branch-130 SIGNOFF_CORES=$CORES
step "floorplan check" make check-floorplan-branch
step "partition views" make views-branch

# top
step "top synthesis" make syn-top
step "top early sign-off" make early-top SIGNOFF_CORES=$CORES
step "top early sign-off, 130 MHz" make early-top-130 SIGNOFF_CORES=$CORES

echo "$passed passed, $failed failed"
test $failed -eq 0
