#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${2:-build/checks/scan_shift}

fail() {
    echo "CHECK scan_shift FAIL $1"
    exit 1
}

[ -f "$netlist" ] || fail "missing netlist ${netlist:-(none)} (usage: tools/scan_shift.sh NETLIST [WORK_DIR])"
mkdir -p "$work"

python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.args" > "$work/chains.txt" \
    || { grep -E '^([0-7] - -|not in|no scan)' "$work/chains.txt"; fail "chains not traced, $(grep '^traced' "$work/chains.txt")"; }
scripts/sim_cells.sh "$work/cells" || fail "no cell models"

models=()
for model in tb/models/*.v; do
    models+=(-v "$model")
done

poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed 1 \
    -f "$work/cells/cells.f" "${models[@]}" "$netlist" tb/scan_shift_tb.sv \
    --top scan_shift_tb -f "$work/chains.args" > "$work/sim.log" 2>&1
status=$?
line=$(grep '^CHECK scan_shift' "$work/sim.log" | tail -1)
grep '^chain' "$work/sim.log"
if [ $status -eq 0 ] && [[ $line == "CHECK scan_shift PASS"* ]]; then
    echo "$line"
    exit 0
fi
grep -E '^(ERROR|FATAL|Error)' "$work/sim.log" | head -5
if [[ $line == "CHECK scan_shift FAIL"* ]]; then
    echo "$line"
else
    fail "simulation ended with status $status, see $work/sim.log"
fi
exit 1
