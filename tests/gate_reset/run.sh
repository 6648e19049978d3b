#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/eco/layout/kangaroo_csi.v}
spef=${2:-build/eco/layout/kangaroo_csi.spef}
sdc=${3:-build/eco/src/constraints/kangaroo_csi_func.sdc}
work=${GATE_RESET_WORK:-build/gate_reset}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_config=flow/config.mk
memory_libs="build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib"
corners="ss ff"
start=$(date +%s)

fail() {
    echo "TEST gate_reset FAIL $1"
    exit 1
}

for file in "$netlist" "$spef" "$sdc" $memory_libs "$flow_config" tests/cases/r1/words.hex tests/cases/r1/meta.txt; do
    [ -f "$file" ] || fail "missing input $file (usage: tests/gate_reset/run.sh [NETLIST SPEF SDC])"
done
for tool in sta python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
rm -rf "$work/ss" "$work/ff" "$work/without_gate" "$work/timing_guard" "$work/cells" "$work/flow_values"
mkdir -p "$work"

# LIBRARIES
flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$work/flow_values" "print-$1" | sed "s/^$1: *//"
}
declare -A corner_libs=([ss]=WC_NLDM_LIB_FILES [ff]=BC_NLDM_LIB_FILES)

# CONSTRAINTS
# The testbench drives every pin with a sharp edge, so the delays are
# written for that edge: the functional constraints without their driving
# cells. Loads and everything else stay as they are.
grep -v '^set_driving_cell' "$sdc" > "$work/func_sharp_inputs.sdc"
grep -q '^create_clock' "$work/func_sharp_inputs.sdc" || fail "no clock in $sdc"

# PERIOD AND DRIVING REGISTER
# Both come from the SDC. Where the latest rst_n is launched at the mean
# clock arrival (releases 1.x and 2.0), the driving register's clock-to-output
# and wire may take up to that arrival. Where its input delay is larger
# (release 3.0), they may take that much.
period_ps=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' "$sdc")
[ "$(echo "$period_ps" | wc -w)" -eq 1 ] || fail "no single clock period in $sdc"
driver_ps=$(grep '^set_input_delay .*\[get_ports rst_n\]$' "$sdc" | grep -v -- ' -min ' \
    | sed -n 's/.* \([0-9.][0-9.]*\) \[get_ports rst_n\]$/\1/p')
[ "$(echo "$driver_ps" | wc -w)" -eq 1 ] || fail "no single latest input delay of rst_n in $sdc"
driver_text="the mean clock arrival"
awk -v delay="$driver_ps" 'BEGIN { exit !(delay > 0) }' && driver_text="$driver_ps ps"
echo "period $period_ps ps, driving register within $driver_text"

# SDF OF EACH CORNER
for corner in $corners; do
    libs="$(flow_value ${corner_libs[$corner]}) $memory_libs"
    [ "$(echo $libs | wc -w)" -gt 2 ] || fail "no cell libraries for $corner from $flow_config"
    for file in $libs; do
        [ -f "$file" ] || fail "missing library $file"
    done
    mkdir -p "$work/$corner"
    GATE_CORNER=$corner GATE_LIBS="$libs" GATE_NETLIST="$netlist" GATE_TOP=kangaroo_csi GATE_SPEF="$spef" \
    GATE_SDC="$work/func_sharp_inputs.sdc" GATE_SDF="$work/$corner/kangaroo_csi.sdf" \
    GATE_FIGURES="$work/$corner/figures.txt" \
        sta -threads 2 -no_init -no_splash -exit scripts/gate_reset/write_sdf.tcl > "$work/$corner/sdf.log" 2>&1 &
done
wait
for corner in $corners; do
    grep -q '^SDF written' "$work/$corner/sdf.log" && [ -s "$work/$corner/kangaroo_csi.sdf" ] \
        || { grep -E '^(SDF FAIL|Error)' "$work/$corner/sdf.log"; fail "no SDF at $corner, see $work/$corner/sdf.log"; }
done
echo "SDF written at $corners ($(( $(date +%s) - start )) s)"

# The simulation reads the period and the driving register's limit with the
# timer's figures. A limit of 0 stands for the mean clock arrival.
for corner in $corners; do
    printf 'period_ps %s\ndriver_ps %s\n' "$period_ps" "$driver_ps" >> "$work/$corner/figures.txt"
done

# NETLIST WITHOUT THE GATE
# The report valid gate becomes a buffer from the report unit's valid, in a
# copy of the netlist and of the SS SDF. The same cases must fail there.
mkdir -p "$work/without_gate"
python3 scripts/gate_reset/remove_gate.py "$netlist" "$work/ss/kangaroo_csi.sdf" \
    "$work/without_gate/kangaroo_csi.v" "$work/without_gate/kangaroo_csi.sdf" \
    || fail "no copy of the netlist without the gate"

# SDF WITH A FAILING SETUP CHECK
# A setup time of 900 ps at the synchronizer's D pin, so that the fall of
# rst_n breaks it. The run must stop on the timing check, not on a result
# read from an X.
mkdir -p "$work/timing_guard"
sed '/(INSTANCE u_reset\\\.u_sync\\\.sync_stage1\\\$_DFF_P_)/,/^ )/ s/(SETUP (negedge D) (posedge CLK) ([^)]*))/(SETUP (negedge D) (posedge CLK) (900.000::900.000))/' \
    "$work/ss/kangaroo_csi.sdf" > "$work/timing_guard/kangaroo_csi.sdf"
[ "$(cmp -l "$work/ss/kangaroo_csi.sdf" "$work/timing_guard/kangaroo_csi.sdf" 2>/dev/null | wc -l)" -gt 0 ] \
    || fail "no setup check of the synchronizer in the SS SDF"

# SIMULATIONS
# The waiting beat comes from the netlist's own operation: after a reset
# the testbench plays tests/cases/r1 with rpt_tready low and waits for the
# report's header at the pin, before every reset of the cases. No register
# is forced.
scripts/gate_reset/cell_models.sh "$work/cells" || fail "no cell models"
export GATE_CELLS=$work/cells
for corner in $corners; do
    tools/gate_reset_sim.sh "$work/$corner/sim" "$netlist" "$work/$corner/kangaroo_csi.sdf" \
        "$work/$corner/figures.txt" "$corner" > "$work/$corner/result.txt" 2>&1 &
done
tools/gate_reset_sim.sh "$work/without_gate/sim" "$work/without_gate/kangaroo_csi.v" \
    "$work/without_gate/kangaroo_csi.sdf" "$work/ss/figures.txt" ss_without_gate \
    > "$work/without_gate/result.txt" 2>&1 &
bad_pid=$!
tools/gate_reset_sim.sh "$work/timing_guard/sim" "$netlist" "$work/timing_guard/kangaroo_csi.sdf" \
    "$work/ss/figures.txt" ss_setup_900 > "$work/timing_guard/result.txt" 2>&1 &
guard_pid=$!
wait $bad_pid
bad_status=$?
wait $guard_pid
guard_status=$?
wait

# SUMMARY
status=0
for corner in $corners; do
    result=$work/$corner/result.txt
    grep -Ev '^(corner|build/)' "$result"
    if grep -q "^GATE RESET PASS corner=$corner" "$result"; then
        arc=$(sed -n 's/^PASS clocked .* arc_ps=\([0-9.]*\).*/\1/p' "$result")
        window=$(sed -n 's/^PASS late_async .* window_ps=\([0-9.]*\.\.[0-9.]*\).*/\1/p' "$result")
        echo "summary $corner: arc rst_n to rpt_tvalid $arc ps (timer $(sed -n 's/^arc_ps //p' "$work/$corner/figures.txt") ps)," \
            "mean clock arrival $(sed -n 's/^mean_arrival_ps //p' "$work/$corner/figures.txt") ps," \
            "late window $window ps before the synchronizer's edge"
    else
        echo "summary $corner: FAIL, see $work/$corner/sim/sim.log"
        status=1
    fi
done

# The copy without the gate must fail on the testbench's own check, not on
# a crash or a missing input.
result=$work/without_gate/result.txt
grep -E '^(FAIL|GATE RESET)' "$result"
bad_line=$(grep -m1 "^ERROR .*clocked .*rpt_tvalid high at the packer's required time" "$result")
if [ $bad_status -ne 0 ] && [ -n "$bad_line" ] && grep -q '^FAIL clocked' "$result" \
        && grep -q '^GATE RESET FAIL corner=ss_without_gate errors=' "$result"; then
    echo "summary without gate: failed as expected: ${bad_line#ERROR }"
else
    echo "summary without gate: did not fail on the clocked case, see $work/without_gate/sim/sim.log"
    status=1
fi

result=$work/timing_guard/result.txt
guard_line=$(grep -m1 '^GATE RESET FAIL corner=ss_setup_900 .* timing check violations' "$result")
if [ $guard_status -ne 0 ] && [ -n "$guard_line" ]; then
    echo "summary setup of 900 ps: failed as expected: ${guard_line#GATE RESET FAIL }"
else
    grep -E '^(FAIL|GATE RESET)' "$result"
    echo "summary setup of 900 ps: did not fail on the timing check, see $work/timing_guard/sim/sim.log"
    status=1
fi

seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
    echo "TEST gate_reset PASS seconds=$seconds"
else
    echo "TEST gate_reset FAIL seconds=$seconds"
fi
exit $status
