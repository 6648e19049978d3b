#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

corner=${1:-}
layout=${2:-}
spef=${3:-}
sdc=${4:-constraints/kangaroo_csi_func.sdc}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_config=${FLOW_CONFIG:-flow/config.mk}
log_dir=${CHECK_LOG_DIR:-build/checks}

fail() {
    echo "CHECK clock FAIL corner=${corner:-?} $1"
    exit 1
}

case $corner in
    ss) libs_name=WC_NLDM_LIB_FILES ;;
    tt) libs_name=TC_NLDM_LIB_FILES ;;
    ff) libs_name=BC_NLDM_LIB_FILES ;;
    *) fail "usage: scripts/check_clock.sh ss|tt|ff DEF|NETLIST SPEF [SDC]" ;;
esac
for file in "$layout" "$spef" "$sdc" "$flow_config"; do
    [ -f "$file" ] || fail "missing input ${file:-(none)}"
done

# LIBRARIES
# The flow's own lists: every threshold flavour of the corner, and the
# memories' views, which are typical only.
flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$log_dir/flow_values" "print-$1" | sed "s/^$1: *//"
}
libs="$(flow_value $libs_name) $(flow_value ADDITIONAL_LIBS)"
lefs="$(flow_value TECH_LEF) $(flow_value SC_LEF) $(flow_value ADDITIONAL_LEFS)"
for file in $libs $lefs; do
    [ -f "$file" ] || fail "missing library $file"
done
[ "$(echo $libs | wc -w)" -gt 2 ] || fail "no cell libraries for $corner from $flow_config"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"

export CLOCK_CORNER=$corner CLOCK_LIBS="$libs" CLOCK_SPEF=$spef CLOCK_SDC=$sdc
case $layout in
    *.def|*.def.gz)
        export CLOCK_DEF=$layout CLOCK_LEFS="$lefs"
        tool=(openroad -no_init -no_splash -threads 2 -exit) ;;
    *)
        export CLOCK_NETLIST=$layout CLOCK_TOP=$top
        tool=(sta -no_init -no_splash -threads 2 -exit) ;;
esac

mkdir -p "$log_dir"
log=$log_dir/clock_$corner.log
export CLOCK_REPORT=$log_dir/clock_${corner}_chain_registers.tsv
"${tool[@]}" scripts/check_clock.tcl > "$log" 2>&1
status=$?
grep -E '^(sinks|all sinks|registers|memories|chain registers|clock slew|clock gates|miss:|CHECK clock)' "$log"
if ! grep -q '^CHECK clock PASS' "$log"; then
    grep -q '^CHECK clock' "$log" || { tail -5 "$log"; fail "no result, see $log"; }
    exit 1
fi
exit $status
