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
PERIOD_PS=${PERIOD_PS:-8695}

# release 1.1
RELEASE=${RELEASE:-a6c092d}

# the sources of the candidate, normally this checkout
CANDIDATE_ROOT=$(readlink -f "${CANDIDATE_ROOT:-.}")
OUT=${RELEASE_EQUAL_OUT:-build/release_equal}
UNITS=${RELEASE_EQUAL_UNITS:-}

lists=("$@")
if [[ ${#lists[@]} -eq 0 ]]; then
    lists=(tests/release_equal/*.txt)
fi

mkdir -p "$OUT"
OUT=$(readlink -f "$OUT")

# sources of the release, from the folders that the lists name
folders=$(awk '!/^#/ && NF >= 4 { for (i = 4; i <= NF; i++) if ($i !~ /:/) { sub(/\/[^\/]*$/, "", $i); print $i } }' "${lists[@]}" | sort -u)
rm -rf "$OUT/release"
mkdir -p "$OUT/release"
if ! git archive "$RELEASE" $folders | tar -x -C "$OUT/release"; then
    echo "release $RELEASE cannot be read"
    exit 1
fi

# file patterns of a list, expanded below one root
expand() {
    local root=$1
    shift
    local pattern matches
    for pattern in "$@"; do
        matches=$(cd "$root" && compgen -G "$pattern" | sort)
        if [[ -z $matches ]]; then
            echo "$root/$pattern"
        else
            sed "s|^|$root/|" <<< "$matches"
        fi
    done
}

# the checker refuses a path through a link and inputs in its working folder,
# so each job runs in its real folder with its inputs in in/ below it.
write_job() {
    local dir=$1 top=$2 clock=$3 reset=$4 unset=$5
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$SLOW_LIB']
mode: reset
reset: {${reset%=*}: ${reset#*=}}
reset_cycles: 1
unset_registers: $unset
golden_x: free
coarse_cells: true
clock: ['$clock']
control_rule: off
hints: ['in/stages']
threads: $EQCHECK_THREADS
budget_wall_s: $PROOF_BUDGET_S
report_json: 'report.json'
trace_vcd: 'difference.vcd'
EOF
}

verdict() {
    case $1 in
        0) echo proved ;;
        1) echo refuted ;;
        *) echo "not proved (exit $1)" ;;
    esac
}

failed=0
checked=0

for list in "${lists[@]}"; do
    while read -r unit clock reset patterns; do
        [[ -z $unit || $unit == \#* ]] && continue
        if [[ -n $UNITS && " $UNITS " != *" $unit "* ]]; then
            continue
        fi
        checked=$((checked + 1))

        dir=$OUT/$unit
        rm -rf "$dir"
        mkdir -p "$dir/in"
        # box:MODULE keeps a unit that is proved on its own line as a black box,
        # param:NAME=VALUE sets a parameter of the unit, model:FILE is a
        # stand-in that both sides read from this checkout, and
        # registers:coupled pairs unreset registers that start alike on both
        # sides (unseen, the default, lets each start at any value)
        read -ra words <<< "$patterns"
        files=()
        models=()
        options=()
        unset=unseen
        for word in "${words[@]}"; do
            case $word in
                registers:*) unset=${word#registers:} ;;
                box:*) options+=(--blackbox "${word#box:}") ;;
                param:*) options+=(-G "${word#param:}") ;;
                model:*) models+=("$PWD/${word#model:}") ;;
                *) files+=("$word") ;;
            esac
        done

        # a box with parameters is named by their values in both designs
        if [[ " ${options[*]} " == *" --blackbox "* ]]; then
            options+=(--boxes-by-parameters)
        fi
        mapfile -t candidate < <(expand "$CANDIDATE_ROOT" "${files[@]}")
        mapfile -t reference < <(expand "$OUT/release" "${files[@]}")
        candidate+=("${models[@]}")
        reference+=("${models[@]}")

        # the candidate as a netlist with the stages that guide the proof
        start=$EPOCHREALTIME
        if ! "$SYNTH" --top "$unit" --lib "$SLOW_LIB" --lef "$TECH_LEF" --same-polarity --registers keep --provable \
                --period "$PERIOD_PS" --threads "$SYNTH_THREADS" --stages "$dir/in/stages" -o "$dir/in/netlist.v" \
                "${options[@]}" "${candidate[@]}" > "$dir/synth.log" 2>&1; then
            printf '%-20s %-24s\n' "$unit" "not proved (synthesis failed, see $dir/synth.log)"
            failed=1
            continue
        fi
        synth_seconds=$(python3 -c 'import sys; print("%.1f" % (float(sys.argv[2]) - float(sys.argv[1])))' "$start" "$EPOCHREALTIME")

        # the release as the reference
        if ! "$SYNTH" ref --top "$unit" -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" \
                "${options[@]}" "${reference[@]}" > "$dir/ref.log" 2>&1; then
            printf '%-20s %-24s\n' "$unit" "not proved (reference failed, see $dir/ref.log)"
            failed=1
            continue
        fi

        write_job "$dir" "$unit" "$clock" "$reset" "$unset"
        status=0
        start=$EPOCHREALTIME
        (cd "$dir" && "$EQCHECK" --config job.yaml > eqcheck.log 2>&1) || status=$?
        proof_seconds=$(python3 -c 'import json, sys
try:
    print("%.1f" % json.load(open(sys.argv[1]))["resources"]["wall_s"])
except Exception:
    print("%.1f" % (float(sys.argv[3]) - float(sys.argv[2])))' "$dir/report.json" "$start" "$EPOCHREALTIME")

        printf '%-20s %-24s proof %8s s, synthesis %6s s\n' "$unit" "$(verdict "$status")" "$proof_seconds" "$synth_seconds"
        [[ $status -eq 0 ]] || failed=1
    done < "$list"
done

if [[ $checked -eq 0 ]]; then
    echo "no unit selected from ${lists[*]}"
    exit 1
fi
if [[ $failed -ne 0 ]]; then
    echo "equal to release $RELEASE: FAIL"
    exit 1
fi
echo "equal to release $RELEASE: PASS"
