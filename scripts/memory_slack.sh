#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${1:-}
spef=${2:-}
sdc=${3:-constraints/kangaroo_csi_func.sdc}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_config=${FLOW_CONFIG:-flow/config.mk}
log_dir=${CHECK_LOG_DIR:-build/checks}

fail() {
    echo "CHECK memory_slack FAIL $1"
    exit 1
}

[ -n "$layout" ] && [ -n "$spef" ] || fail "usage: scripts/memory_slack.sh DEF|NETLIST SPEF [SDC]"
for file in "$layout" "$spef" "$sdc" "$flow_config"; do
    [ -f "$file" ] || fail "missing input $file"
done

# LIBRARIES
flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$log_dir/flow_values" "print-$1" | sed "s/^$1: *//"
}
memory_libs=$(flow_value ADDITIONAL_LIBS)
lefs="$(flow_value TECH_LEF) $(flow_value SC_LEF) $(flow_value ADDITIONAL_LEFS)"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"

export SLACK_SPEF=$spef SLACK_SDC=$sdc
case $layout in
    *.def|*.def.gz) export SLACK_DEF=$layout SLACK_LEFS="$lefs" ;;
    *) export SLACK_NETLIST=$layout SLACK_TOP=$top ;;
esac

# SETUP AT SS, HOLD AT FF
mkdir -p "$log_dir"
figures=""
for run in ss:max:WC_NLDM_LIB_FILES ff:min:BC_NLDM_LIB_FILES; do
    IFS=: read -r corner delay libs_name <<< "$run"
    libs="$(flow_value $libs_name) $memory_libs"
    for file in $libs $lefs; do
        [ -f "$file" ] || fail "missing library $file"
    done
    [ "$(echo $libs | wc -w)" -gt 2 ] || fail "no cell libraries for $corner from $flow_config"
    log=$log_dir/memory_slack_$corner.log
    SLACK_CORNER=$corner SLACK_DELAY=$delay SLACK_LIBS="$libs" TIMER_THREADS=${TIMER_THREADS:-3} \
        tools/timer.sh scripts/memory_slack.tcl > "$log" 2>&1
    grep -E '^(setup|hold|memory pins|CHECK memory_slack)' "$log"
    grep -q '^CHECK memory_slack FAIL' "$log" && exit 1
    line=$(grep '^SLACK ' "$log") || { tail -5 "$log"; fail "no result at $corner, see $log"; }
    figures="$figures ${line#SLACK }"
    memories=$(sed -n 's/^memory pins: \([0-9]*\) memories.*/\1/p' "$log")
done
echo "CHECK memory_slack PASS$figures memories=$memories"
