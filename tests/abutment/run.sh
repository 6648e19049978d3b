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
for file in $design.v $design.lef ${design}_func.sdc ${design}_$corner.spef; do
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
for corner in ss tt ff; do
    echo 250 > $work/insertion_$corner.txt
done
cp constraints/${design}_func.sdc $work/inner_pin.sdc
echo 'set_output_delay -clock clk -reference_pin [get_pins u_chain/CLK] 100 [get_ports chain_out_valid]' >> $work/inner_pin.sdc
if python3 scripts/views/handoff_sdc.py handoff --mode func --insertion ss=$work/insertion_ss.txt \
        --insertion tt=$work/insertion_tt.txt --insertion ff=$work/insertion_ff.txt \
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
exit $status
