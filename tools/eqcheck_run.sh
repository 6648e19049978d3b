#!/usr/bin/env bash
set -euo pipefail

: "${4:?usage: tools/eqcheck_run.sh RUN_DIR REFERENCE NETLIST STAGES, with the EQ_* settings of tools/eqcheck.mk in the environment}"
run=$(realpath -m "$1")
reference=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
here=$(cd "$(dirname "$0")" && pwd)

# INPUTS
# eqcheck refuses a path through a symbolic link and inputs that lie in its
# own folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$run"
mkdir -p "$run/in"
cp "$reference" "$run/in/reference.v"
cp "$reference.boxes" "$run/in/reference.v.boxes"
cp -r "$stages" "$run/in/stages"
python3 "$here/drop_outputs.py" --top "$EQ_TOP" "$netlist" "$run/in/netlist.v" $EQ_REMOVED_OUTPUTS

# JOB
# Where the reference holds x (reads past the end of an array, z, undriven or
# unlisted cases), any value of the netlist may stand for it.
golden_x=free
if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$reference.findings"; then
    golden_x=dont_care
fi
quote_list() {
    local item out=""
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    echo "$out"
}
liberty=()
for lib in $EQ_LIBS; do
    liberty+=("$(realpath "$lib")")
done
constants=""
for pair in $EQ_CONSTANTS; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$EQ_TOP|" \
    -e "s|@LIBERTY@|$(quote_list "${liberty[@]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quote_list $EQ_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    -e "s|@BUDGET_S@|$EQ_BUDGET_S|" \
    "$here/eqcheck_job.yaml" > "$run/job.yaml"

# CHECK
cd "$run"
status=0
start=$(date +%s)
"$EQCHECK" --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$(( $(date +%s) - start )) s" > run_time.txt
echo "$status" > exit_code
verdict=$(grep -m1 'Verdict:' eqcheck.out | sed 's/^.*Verdict: /Verdict: /' || true)
echo "$verdict" > verdict.txt
echo "${verdict:-no verdict; the last lines of $run/eqcheck.out:}"
[ -n "$verdict" ] || tail -20 eqcheck.out
echo "eqcheck exit $status, $(cat run_time.txt)"
if [ "$status" -ne 0 ]; then
    exit "$status"
fi

# A pass that dropped instances of either design proved less than it says.
if grep -q 'instances dropped' <<< "$verdict"; then
    echo "eqcheck dropped instances; see $run/report.json"
    exit 1
fi
