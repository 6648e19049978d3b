#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

kind=${1:-}
shift || true
work=${CHECK_WORK_DIR:-build/checks/reset_xprop_$kind}

fail() {
    echo "CHECK reset_xprop FAIL $1"
    exit 1
}

mkdir -p "$work"
sources=()
case $kind in
    rtl)
        if [ $# -eq 0 ]; then
            read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                || fail "cannot read design.json"
            set -- "${files[@]}"
        fi
        for model in tb/models/*.v tb/models/*.sv; do
            sources+=(-v "$model")
        done ;;
    netlist)
        [ $# -eq 1 ] || fail "usage: tools/reset_xprop.sh netlist NETLIST"
        scripts/sim_cells.sh "$work/cells" || fail "no cell models"
        sources+=(-f "$work/cells/cells.f")
        for model in tb/models/*.v; do
            sources+=(-v "$model")
        done ;;
    *)
        fail "usage: tools/reset_xprop.sh rtl [FILE...] | netlist NETLIST" ;;
esac
for file in "$@"; do
    [ -f "$file" ] || fail "missing $file"
done

# The design's own assertions are dropped. Before the reset arrives every
# register is X, and an assertion disabled by an unknown reset still fires.
# The main testbench checks them from a known state.
poppy sim --timescale 1ns/1ps -nospecify --no-assert --threads 2 --build-threads 2 --seed 1 \
    "${sources[@]}" "$@" tb/reset_xprop_tb.sv --top reset_xprop_tb > "$work/sim.log" 2>&1
status=$?
line=$(grep '^CHECK reset_xprop' "$work/sim.log" | tail -1)
if [ $status -eq 0 ] && [[ $line == "CHECK reset_xprop PASS"* ]]; then
    echo "$line design=$kind"
    exit 0
fi
grep -E '^(ERROR|FATAL|Error)' "$work/sim.log" | head -5
if [[ $line == "CHECK reset_xprop FAIL"* ]]; then
    echo "$line design=$kind"
else
    fail "design=$kind simulation ended with status $status, see $work/sim.log"
fi
exit 1
