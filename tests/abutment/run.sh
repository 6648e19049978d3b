#!/usr/bin/env bash
cd "$(dirname "$0")/../.."
source tests/own_checks/expect.sh
views=${VIEWS_DIR:-build/views/handoff}
corner=${ABUTMENT_TEST_CORNER:-ff}
work=${ABUTMENT_WORK:-build/abutment}/tests
shifted=$work/shifted_views
design=kangaroo_csi
shift_ps=20

rm -rf $work
mkdir -p $shifted
for file in $design.v $design.lef ${design}_func_$corner.sdc ${design}_shift_$corner.sdc ${design}_$corner.spef; do
    [ -f $views/$file ] || { echo "wrong: missing $views/$file"; exit 1; }
    ln -sr $views/$file $shifted/$file
done
[ -n "${CONES_LIBS:-}" ] || { echo "wrong: CONES_LIBS is not set (cell and memory Liberty files for the output check)"; exit 1; }

# ABSTRACT
# The die is read from a DEF that holds the abstract's own size.
size=$(awk '$1 == "SIZE" {print $2 * 1000, $4 * 1000}' $views/$design.lef)
printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( %s %s ) ;\n' $size > $work/die.def
expect PASS abstract python3 scripts/views/finish_abstract.py --def $work/die.def $views/$design.lef $work/finished.lef
python3 tests/abutment/edit_lef.py --shift-pin "chain_in_data[3]" --east 0.2 $views/$design.lef $work/pin_inside.lef || exit 1
expect FAIL abstract --shows "chain_in_data[3] does not reach the west edge" \
    python3 scripts/views/finish_abstract.py --def $work/die.def $work/pin_inside.lef $work/finished.lef

# HAND-OFF SDC
# A port delay counted from a register pin inside the macro must stop the
# generator, since the integrator has no such pin.
echo 250 > $work/insertion.txt
cp constraints/${design}_func.sdc $work/inner_pin.sdc
echo 'set_output_delay -clock clk -reference_pin [get_pins u_chain/CLK] 100 [get_ports chain_out_valid]' >> $work/inner_pin.sdc
if python3 scripts/views/handoff_sdc.py handoff --mode func --corner ss --insertion $work/insertion.txt \
        $work/inner_pin.sdc $work/inner_pin_handoff.sdc > $work/inner_pin.log 2>&1; then
    echo "wrong: the generator took a port delay counted from an inner pin"
    status=1
elif grep -q "names objects inside the macro" $work/inner_pin.log; then
    echo "ok: $(cat $work/inner_pin.log)"
else
    echo "wrong: the generator stopped for another reason: $(cat $work/inner_pin.log)"
    status=1
fi

# PINS AND STRAPS ACROSS THE JOIN
expect PASS abutment_join python3 scripts/abutment/check_join.py $views/$design.lef
python3 tests/abutment/edit_lef.py --shift-pin "chain_out_data[5]" --north 0.064 $views/$design.lef $work/pin_shifted.lef || exit 1
expect FAIL abutment_join --shows "data[5]" python3 scripts/abutment/check_join.py $work/pin_shifted.lef
python3 tests/abutment/edit_lef.py --drop-strap VDD $views/$design.lef $work/strap_dropped.lef || exit 1
expect FAIL abutment_join --shows "VDD M9 straps are" python3 scripts/abutment/check_join.py $work/strap_dropped.lef

# OUTPUTS BEHIND MEMORIES
for case in memory_to_register:PASS memory_to_output:FAIL; do
    top=${case%:*}
    expect ${case#*:} output_memory --shows "outputs=2 memories=1" \
        env CONES_LIBS="$CONES_LIBS" CONES_DEF= CONES_NETLIST=tests/abutment/$top.v CONES_TOP=$top \
        tools/timer.sh scripts/views/check_output_cones.tcl
done

# HOLD IN CONTEXT
# context_expect PASS|FAIL TEXT COMMAND...
context_expect() {
    local verdict=$1 shows=$2 output exit_status
    shift 2
    output=$("$@" 2>&1)
    exit_status=$?
    if { [ $verdict = PASS ] && [ $exit_status -eq 0 ]; } \
        || { [ $verdict = FAIL ] && [ $exit_status -ne 0 ] && echo "$output" | grep -q "^CONTEXT hold FAIL "; }; then
        if echo "$output" | grep -qF -- "$shows"; then
            echo "ok: $(echo "$output" | grep -F -- "$shows" | head -1)"
            return
        fi
    fi
    echo "wrong: expected $verdict showing '$shows', exit status $exit_status, from: $*"
    echo "$output" | tail -5
    status=1
}

context=$work/context
mkdir -p $context
printf '%s\t%s\t%s\t%s\n' register 'u_a/D' 10.0 'u_b/QN' memory 'u_ram/addr_in[0]' 20.0 'u_b/QN' \
    port 'u_c/SI' 5.0 'scan_in[0]' > $context/alone.tsv
printf '%s\t%s\t%s\t%s\n' register 'west/u_a/D' 7.0 'west/u_b/QN' register 'east/u_a/D' 10.0 'east/u_b/QN' \
    memory 'west/u_ram/addr_in[0]' 20.0 'west/u_b/QN' memory 'east/u_ram/addr_in[0]' 20.0 'east/u_b/QN' \
    port 'west/u_c/SI' 4.0 'west_scan_in[0]' port 'east/u_c/SI' 5.0 'scan_in[0]' > $context/pair.tsv
context_expect PASS "kind=register endpoints=1 worst_alone=10.00 worst_context=7.00 loss_max=3.00" \
    python3 scripts/abutment/context_hold.py compare --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair.tsv
grep -v "^memory.east/" $context/pair.tsv > $context/pair_missing.tsv
context_expect FAIL "memory endpoint east/u_ram/addr_in[0] has no path in the pair" \
    python3 scripts/abutment/context_hold.py compare --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair_missing.tsv
context_expect FAIL "no endpoint table" \
    python3 scripts/abutment/context_hold.py compare --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair_stopped.tsv

# An SDC that names a pin inside the macro can't be read on the pair, which
# holds the macro twice.
cp constraints/${design}_func.sdc $context/inner_pin.sdc
echo 'set_false_path -hold -to [get_pins u_chain/D]' >> $context/inner_pin.sdc
context_expect FAIL "names objects inside the macro" \
    env CONTEXT_WORK=$context/inner_pin CONTEXT_MODE_SDC=$context/inner_pin.sdc scripts/abutment/context_hold.sh $views ff
context_expect FAIL "timing alone stopped" \
    env CONTEXT_WORK=$context/stopped CONTEXT_TIMER=false scripts/abutment/context_hold.sh $views $corner

# BASELINE TIMING
ABUTMENT_WORK=$work/baseline scripts/abutment/check.sh $views $corner
[ -f $work/baseline/${corner}_paths.tsv ] || { echo "wrong: the baseline run gave no paths"; exit 1; }

# SHIFTED MODEL
python3 tests/abutment/shift_arc.py --pin "chain_out_data[0]" --ps $shift_ps \
    $views/${design}_$corner.lib $shifted/${design}_$corner.lib || exit 1
expect FAIL abutment --shows "at east/chain_in_data[0]" \
    env ABUTMENT_WORK=$work/shifted scripts/abutment/check.sh $shifted $corner

# Setup slack through the shifted arc falls by the shift and hold slack rises
# by it. The flat slacks stay.
python3 - $work/baseline/${corner}_paths.tsv $work/shifted/${corner}_paths.tsv $shift_ps <<'PYTHON' || status=1
import sys
rows = [{line.split()[0]: line.split()[1:] for line in open(path)} for path in sys.argv[1:3]]
shift = float(sys.argv[3])
pin = "east/chain_in_data[0]"
baseline, shifted = ([float(value) for value in table[pin][:4]] for table in rows)
moves = [shifted[index] - baseline[index] for index in range(4)]
expected = [-shift, 0.0, shift, 0.0]
if any(abs(move - want) > 0.5 for move, want in zip(moves, expected)):
    print(f"wrong: {pin} slacks moved by {moves}, expected {expected}")
    sys.exit(1)
print(f"ok: {pin} setup_model {moves[0]:+.1f} ps, hold_model {moves[2]:+.1f} ps, flat unchanged")
PYTHON

# HAND-OFF SDC OF ANOTHER CORNER
# The corner's files replaced by those of another corner, whose budgets sit
# at another clock arrival.
other=$([ $corner = ss ] && echo ff || echo ss)
mkdir -p $work/other_corner_views
for file in $design.v ${design}_$corner.lib ${design}_$corner.spef; do
    ln -sr $views/$file $work/other_corner_views/$file
done
for mode in func shift; do
    [ -f $views/${design}_${mode}_$other.sdc ] || { echo "wrong: missing $views/${design}_${mode}_$other.sdc"; exit 1; }
    ln -sr $views/${design}_${mode}_$other.sdc $work/other_corner_views/${design}_${mode}_$corner.sdc
done
expect FAIL handoff_budgets --shows "CHECK handoff_budgets FAIL corner=$corner mode=func" \
    env ABUTMENT_WORK=$work/other_corner scripts/abutment/check.sh $work/other_corner_views $corner
exit $status
