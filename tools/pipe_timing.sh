#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

tree=${1:?usage: tools/pipe_timing.sh TREE [OUT]}
out=${2:-build/area/pipe_timing}
layout=$tree/build/flow/eco
flow_home=${FLOW_HOME:-/opt/orfs/flow}

for file in "$layout/kangaroo_csi.def" "$layout/kangaroo_csi.spef" \
    "$tree/constraints/kangaroo_csi_func.sdc" "$tree/rtl/kangaroo_csi.sv"; do
    [ -f "$file" ] || { echo "PIPE_TIMING FAIL missing input $file"; exit 1; }
done
mkdir -p "$out"

flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$out/flow_values" "print-$1" | sed "s/^$1: *//"
}

export PIPE_LIBS="$(flow_value WC_NLDM_LIB_FILES) $(flow_value ADDITIONAL_LIBS)"
export PIPE_LEFS="$(flow_value TECH_LEF) $(flow_value SC_LEF) $(flow_value ADDITIONAL_LEFS)"
export PIPE_DEF=$layout/kangaroo_csi.def
export PIPE_SPEF=$layout/kangaroo_csi.spef
export PIPE_SDC=$tree/constraints/kangaroo_csi_func.sdc
export PIPE_WIDTHS="$(python3 scripts/area/pipe_table.py --rtl "$tree/rtl/kangaroo_csi.sv" --widths)"

TIMER_THREADS=${TIMER_THREADS:-4} tools/timer.sh scripts/area/pipe_timing.tcl > "$out/pipe_timing.log" 2>&1 || true
grep -q '^PIPE_TIMING DONE' "$out/pipe_timing.log" || {
    grep '^PIPE_TIMING FAIL' "$out/pipe_timing.log" || tail -5 "$out/pipe_timing.log"
    exit 1
}
python3 scripts/area/pipe_table.py --rtl "$tree/rtl/kangaroo_csi.sv" --log "$out/pipe_timing.log" \
    --layout "$layout" --output "$out/pipe_table.txt"
