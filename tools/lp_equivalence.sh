#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

base=${1:?usage: tools/lp_equivalence.sh BASE_SRC LP_SRC RUN_DIR [JOB...]}
lp=${2:?usage: tools/lp_equivalence.sh BASE_SRC LP_SRC RUN_DIR [JOB...]}
out=${3:?usage: tools/lp_equivalence.sh BASE_SRC LP_SRC RUN_DIR [JOB...]}
shift 3
wanted=("$@")

EQCHECK=${EQCHECK:-eqcheck}
YOSYS=${YOSYS:-yosys}
EQ_THREADS=${EQ_THREADS:-4}
EQ_BUDGET_S=${EQ_BUDGET_S:-900}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
libs=${LP_EQ_LIBS:-"$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"}
for lib in $libs; do
    [ -f "$lib" ] || { echo "lp_equivalence: no library $lib" >&2; exit 2; }
done

rtl_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}
base_files=$(rtl_files "$base")
lp_files=$(rtl_files "$lp")

liberty=""
for lib in $libs; do
    liberty+="${liberty:+, }'$(realpath "$lib")'"
done

# JOBS
# Exit 0 when every job is proved, 1 when a job is refuted with a
# counterexample and no other ended without an answer, else 2.
jobs=${LP_EQ_JOBS:-lp/formal/jobs.txt}
[ -f "$jobs" ] || { echo "lp_equivalence: no job list $jobs" >&2; exit 2; }
status=0
found=0
while read -r name top reset cycles parameters added extra; do
    case "$name" in ''|'#'*) continue ;; esac
    if [ -z "$added" ] || [ -n "$extra" ] || ! [[ "$cycles" =~ ^[0-9]+$ ]] || [[ "$reset" != *=[01] ]]; then
        echo "lp_equivalence: unreadable job line: $name $top $reset $cycles $parameters $added $extra" >&2
        exit 2
    fi
    if [ ${#wanted[@]} -gt 0 ] && [[ " ${wanted[*]} " != *" $name "* ]]; then
        continue
    fi
    found=$((found + 1))
    [ "$parameters" = - ] && parameters=""
    parameters=${parameters//,/ }
    [ "$added" = - ] && added=""

    # GATE-LEVEL COPIES
    # eqcheck reads a gate netlist as the candidate, so both releases are
    # lowered to Yosys gate cells by the same script.
    run=$(realpath -m "$out/$name")
    rm -rf "$run"
    mkdir -p "$run/in"
    for side in golden candidate; do
        if [ $side = golden ]; then files=$base_files; inputs=$added; else files=$lp_files; inputs=""; fi
        LOWER_LIBS="$libs" LOWER_TOP=$top LOWER_PARAMETERS="$parameters" LOWER_FILES="$files" \
        LOWER_ADDED_INPUTS="$inputs" LOWER_OUT="$run/in/$side.v" \
            "$YOSYS" -q -c lp/formal/lower.tcl < /dev/null > "$run/lower_$side.log" 2>&1 \
            || { echo "$name: lowering of the $side failed, see $run/lower_$side.log"; status=2; continue 2; }
    done

    # CHECK
    sed -e "s|@TOP@|$top|g" \
        -e "s|@LIBERTY@|$liberty|" \
        -e "s|@RESET@|${reset%%=*}: ${reset#*=}|" \
        -e "s|@CYCLES@|$cycles|" \
        -e "s|@THREADS@|$EQ_THREADS|" \
        -e "s|@BUDGET_S@|$EQ_BUDGET_S|" \
        tools/lp_equivalence_job.yaml > "$run/job.yaml"
    start=$(date +%s)
    code=0
    (cd "$run" && "$EQCHECK" --config job.yaml < /dev/null > eqcheck.out 2>&1) || code=$?
    seconds=$(( $(date +%s) - start ))
    echo "$code" > "$run/exit_code"
    verdict=$(grep -m1 'Verdict:' "$run/eqcheck.out" | sed 's/^.*Verdict: //' || true)
    echo "$name: ${verdict:-no verdict} [eqcheck exit $code, $seconds s]"

    # A pass must be the claim from reset on every output, with nothing
    # dropped, and a refutation must carry its counterexample.
    if [ ! -s "$run/report.json" ]; then
        echo "$name: no report from eqcheck"
        code=2
    elif ! python3 - "$run/report.json" "$code" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
code = int(sys.argv[2])
claim = report["claim"]
if code == 0:
    assert report["verdict"] == "EQUIVALENT", report["verdict"]
    assert "mode reset" in claim and "starts from a reset" in claim, claim
    assert report["counted"]["instances_dropped"] == [0, 0], report["counted"]
    assert report["comparison"]["differences_found"] == 0
    assert report["counted"]["outputs_compared"] > 0, report["counted"]
elif code == 1:
    assert report["verdict"] == "NOT-EQUIVALENT", report["verdict"]
    difference = report["comparison"]["differences"][0]
    assert difference["witness_complete"], difference
    print(f"  counterexample: {difference['golden']} differs after {difference['frames']} cycles from reset")
PY
    then
        echo "$name: report does not hold what the exit code says, see $run/report.json"
        code=2
    fi
    if [ "$code" -eq 1 ] && [ ! -s "$run/difference.vcd" ]; then
        echo "$name: refuted without a trace"
        code=2
    fi
    if [ "$code" -gt 1 ]; then
        status=2
        tail -5 "$run/eqcheck.out" || true
    elif [ "$code" -eq 1 ] && [ "$status" -eq 0 ]; then
        status=1
    fi
done < "$jobs"

if [ "$found" -eq 0 ] || { [ ${#wanted[@]} -gt 0 ] && [ "$found" -ne ${#wanted[@]} ]; }; then
    echo "lp_equivalence: $found jobs found for: ${wanted[*]:-all}" >&2
    exit 2
fi
exit "$status"
