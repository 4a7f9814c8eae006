#!/usr/bin/env bash
set -o pipefail

SYNTH=${SYNTH:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
SYNTH_THREADS=${SYNTH_THREADS:-4}
EQCHECK_THREADS=${EQCHECK_THREADS:-4}
PROOF_BUDGET_S=${PROOF_BUDGET_S:-1800}
KIT_LIB=${KIT_LIB:-$PDK_ROOT/ihp-sg13g2/libs.ref}
SLOW_LIB=${SLOW_LIB:-$KIT_LIB/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
TECH_LEF=$KIT_LIB/sg13g2_stdcell/lef/sg13g2_tech.lef

CASES=tests/mutant_proofs/cases.txt
SCOPES=tests/mutant_proofs/scopes.v
RTL=(rtl/branch/*.v)
OUT=build/mutant_proofs

mkdir -p "$OUT"
OUT=$(readlink -f "$OUT")

# the checker refuses a path through a link and inputs in its working folder,
# so each job runs in its real folder with its inputs in in/ below it.
# unset_registers: unseen compares from any two power-ups, so a register that
# the patch leaves without a reset starts at any value and is paired with nothing.
write_job() {
    cat > "$1/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$2'
verilog_design2_top: '$2'
liberty_files: ['$SLOW_LIB']
mode: reset
reset: {rst_core_n: 0}
reset_cycles: 1
unset_registers: unseen
golden_x: free
coarse_cells: true
clock: ['clk_core']
control_rule: off
hints: ['in/stages']
threads: $EQCHECK_THREADS
budget_wall_s: $PROOF_BUDGET_S
report_json: 'report.json'
trace_vcd: 'difference.vcd'
EOF
}

# prints the exit code and the checker's own wall time
run_job() {
    local status=0
    local start=$EPOCHREALTIME
    (cd "$1" && "$EQCHECK" --config job.yaml > eqcheck.log 2>&1) || status=$?
    local seconds=$(python3 -c 'import json, sys
try:
    print("%.1f" % json.load(open(sys.argv[1]))["resources"]["wall_s"])
except Exception:
    print("%.1f" % (float(sys.argv[3]) - float(sys.argv[2])))' "$1/report.json" "$start" "$EPOCHREALTIME")
    echo "$status $seconds"
}

verdict() {
    case $1 in
        0) echo proved ;;
        1) echo refuted ;;
        *) echo "not proved (exit $1)" ;;
    esac
}

# cases: all of the list, or those named on the command line
selected=()
while read -r name scope clock expected; do
    [[ -z $name || $name == \#* ]] && continue
    if [[ $# -eq 0 ]] || [[ " $* " == *" $name "* ]]; then
        selected+=("$name $scope $clock $expected")
    fi
done < "$CASES"
if [[ ${#selected[@]} -eq 0 ]]; then
    echo "no case selected from $CASES" >&2
    exit 1
fi

failed=0
declare -A scope_ok

# held: the clock stops while the reset is asserted, running: it ticks once in the reset
clock_held() {
    [[ $1 == held ]] && echo 1 || echo 0
}

# original scopes: one netlist each, proved equal to their own RTL first
for key in $(printf '%s\n' "${selected[@]}" | awk '{print $2 "." $3}' | sort -u); do
    scope=${key%.*}
    clock=${key#*.}
    dir=$OUT/scope_$key
    rm -rf "$dir"
    mkdir -p "$dir/in"
    if ! "$SYNTH" --top "$scope" --lib "$SLOW_LIB" --lef "$TECH_LEF" --same-polarity --registers keep --provable \
            --period 8695 --threads "$SYNTH_THREADS" --stages "$dir/in/stages" -o "$dir/in/netlist.v" \
            -G CLOCK_HELD=$(clock_held "$clock") "${RTL[@]}" "$SCOPES" > "$dir/synth.log" 2>&1; then
        echo "$key: synthesis failed, see $dir/synth.log"
        scope_ok[$key]=0
        failed=1
        continue
    fi
    if ! "$SYNTH" ref --top "$scope" -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" \
            -G CLOCK_HELD=$(clock_held "$clock") "${RTL[@]}" "$SCOPES" > "$dir/ref.log" 2>&1; then
        echo "$key: reference failed, see $dir/ref.log"
        scope_ok[$key]=0
        failed=1
        continue
    fi
    write_job "$dir" "$scope"
    read -r status seconds < <(run_job "$dir")
    printf '%-16s %-14s %-8s %-10s %-22s %8s s\n' original "$scope" "$clock" equal "$(verdict "$status")" "$seconds"
    if [[ $status -eq 0 ]]; then
        scope_ok[$key]=1
    else
        scope_ok[$key]=0
        failed=1
    fi
done

# each case: the patched RTL as reference against the netlist of the original scope
for entry in "${selected[@]}"; do
    read -r name scope clock expected <<< "$entry"
    dir=$OUT/$name
    rm -rf "$dir"
    mkdir -p "$dir/in" "$dir/src"
    cp --parents "${RTL[@]}" "$dir/src"
    if ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$dir/src" < "tests/mutant_proofs/$name.patch" > "$dir/patch.log" 2>&1; then
        echo "$name: patch does not apply, see $dir/patch.log"
        failed=1
        continue
    fi
    if [[ ${scope_ok[$scope.$clock]} -ne 1 ]]; then
        printf '%-16s %-14s %-8s %-10s %-22s\n' "$name" "$scope" "$clock" "$expected" "not run (scope failed)"
        failed=1
        continue
    fi
    if ! "$SYNTH" ref --top "$scope" -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" \
            -G CLOCK_HELD=$(clock_held "$clock") "$dir"/src/rtl/branch/*.v "$SCOPES" > "$dir/ref.log" 2>&1; then
        echo "$name: reference failed, see $dir/ref.log"
        failed=1
        continue
    fi
    cp "$OUT/scope_$scope.$clock/in/netlist.v" "$dir/in/netlist.v"
    cp -r "$OUT/scope_$scope.$clock/in/stages" "$dir/in/stages"
    write_job "$dir" "$scope"
    read -r status seconds < <(run_job "$dir")
    printf '%-16s %-14s %-8s %-10s %-22s %8s s\n' "$name" "$scope" "$clock" "$expected" "$(verdict "$status")" "$seconds"
    if [[ $expected == equal && $status -ne 0 ]] || [[ $expected == different && $status -ne 1 ]]; then
        failed=1
    fi
done

if [[ $failed -ne 0 ]]; then
    echo "mutant proofs: FAIL"
    exit 1
fi
echo "mutant proofs: PASS"
