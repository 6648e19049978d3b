#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-}
netlist=${2:-}
sdf=${3:-}
figures=${4:-}
corner=${5:-}
cells=${GATE_CELLS:-$work/cells}

fail() {
    echo "GATE RESET FAIL corner=${corner:-?} $1"
    exit 1
}

[ -n "$work" ] && [ -n "$corner" ] || fail "usage: tools/gate_reset_sim.sh WORK NETLIST SDF FIGURES CORNER"
for file in "$netlist" "$sdf" "$figures" tests/gate_reset/reset_valid_gl_tb.sv; do
    [ -f "$file" ] || fail "missing input ${file:-(none)}"
done
mkdir -p "$work"
if [ ! -f "$cells/cells.f" ]; then
    scripts/gate_reset/cell_models.sh "$cells" || fail "no cell models"
fi

figure() {
    local value
    value=$(sed -n "s/^$1 //p" "$figures")
    [ -n "$value" ] || fail "no $1 in $figures"
    echo "$value"
}
plusargs=(
    +sdf="$sdf"
    +corner="$corner"
    +mean_arrival_ps="$(figure mean_arrival_ps)"
    +sync_setup_ps="$(figure sync_setup_ps)"
    +timer_arc_ps="$(figure arc_ps)"
    +timer_sync_arrival_ps="$(figure sync_arrival_ps)"
    +period_ps="$(figure period_ps)"
    +driver_ps="$(figure driver_ps)"
)

models=()
for model in tb/models/fakeram*.v; do
    models+=(-v "$model")
done

# poppy takes the late value of each SDF triplet (-sdf_mtm max). Without
# -sdf_port_wires it drops the wire from an output buffer to an output port
# of the annotated scope, and rpt_tvalid fell 5.9 ps before the timer's arc
# at SS. The memory models have no specify block, but their read data still
# takes the SDF's 218 ps from the clock pin.
start=$(date +%s)
poppy sim --timescale 1ns/1fs --threads 1 --build-threads 1 --seed 1 -sdf_mtm max -sdf_port_wires \
    -f "$cells/cells.f" "${models[@]}" "$netlist" tests/gate_reset/reset_valid_gl_tb.sv \
    --top reset_valid_gl_tb "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(corner|point|window|PASS|FAIL|ERROR)' "$work/sim.log"
line=$(grep '^GATE RESET' "$work/sim.log" | tail -1)

# A failed setup or hold check turns the register's output to X, so the
# cases are judged only where no check failed.
violations=$(grep -c 'warning: timing check .* failed' "$work/sim.log")
if [ "$violations" -ne 0 ]; then
    grep -m 5 'warning: timing check .* failed' "$work/sim.log"
    fail "$violations timing check violations, see $work/sim.log"
fi

if [ $status -eq 0 ] && [[ $line == "GATE RESET PASS"* ]]; then
    echo "$line seconds=$seconds"
    exit 0
fi
if [[ $line == "GATE RESET FAIL"* ]]; then
    echo "$line seconds=$seconds"
else
    grep -iE '^(error|fatal)|: error' "$work/sim.log" | head -5
    fail "simulation ended with status $status and no result, see $work/sim.log"
fi
exit 1
