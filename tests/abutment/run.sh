#!/usr/bin/env bash
cd "$(dirname "$0")/../.."
source tests/own_checks/expect.sh
views=${VIEWS_DIR:-build/views/handoff}
corner=${ABUTMENT_TEST_CORNER:-ff}
work=${ABUTMENT_WORK:-build/abutment}/tests
shifted=$work/shifted_views
design=kangaroo_csi
sdc_dir=${ABUTMENT_SDC_DIR:-constraints}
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

# Written at an arrival of 250 ps, rst_n moves like every other input, the
# bound that ends at rpt_tvalid loses the arrival and the bound into the
# synchronizer stays.
cp constraints/${design}_func.sdc $work/reset_bound.sdc
grep -q "^set_max_delay .* -to \[get_ports rpt_tvalid\]$" $work/reset_bound.sdc \
    || echo 'set_max_delay 970 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rpt_tvalid]' >> $work/reset_bound.sdc
python3 scripts/views/handoff_sdc.py handoff --mode func --corner ss --insertion $work/insertion.txt \
    $work/reset_bound.sdc $work/reset_bound_handoff.sdc > $work/reset_bound.log 2>&1 || { cat $work/reset_bound.log; exit 1; }
block_bound=$(sed -n 's/^set_max_delay \([0-9.]*\) .*-to \[get_ports rpt_tvalid\]$/\1/p' $work/reset_bound.sdc)
for line in "set_input_delay -clock clk 250 [get_ports rst_n]" \
        "set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]" \
        "set_max_delay $(python3 -c "print(f'{$block_bound - 250:g}')") -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rpt_tvalid]"; do
    if grep -qxF -- "$line" $work/reset_bound_handoff.sdc; then
        echo "ok: written: $line"
    else
        echo "wrong: the hand-off SDC lacks: $line"
        status=1
    fi
done

# A bound that the generator cannot carry over exactly must stop it: one that
# counts clock latency, and one that ends at a port pattern.
for case in "latency:set_max_delay 900 -from [get_ports rst_n] -to [get_ports rpt_tvalid]:counts clock latency" \
        "pattern:set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rpt_t*]:port pattern"; do
    IFS=: read -r name line shows <<< "$case"
    cp constraints/${design}_func.sdc $work/bound_$name.sdc
    echo "$line" >> $work/bound_$name.sdc
    if python3 scripts/views/handoff_sdc.py handoff --mode func --corner ss --insertion $work/insertion.txt \
            $work/bound_$name.sdc $work/bound_${name}_handoff.sdc > $work/bound_$name.log 2>&1; then
        echo "wrong: the generator took $line"
        status=1
    elif grep -qF "$shows" $work/bound_$name.log; then
        echo "ok: $(cat $work/bound_$name.log)"
    else
        echo "wrong: the generator stopped for another reason: $(cat $work/bound_$name.log)"
        status=1
    fi
done

# PINS AND STRAPS ACROSS THE JOIN
expect PASS abutment_join python3 scripts/abutment/check_join.py $views/$design.lef
python3 tests/abutment/edit_lef.py --shift-pin "chain_out_data[5]" --north 0.064 $views/$design.lef $work/pin_shifted.lef || exit 1
expect FAIL abutment_join --shows "data[5]" python3 scripts/abutment/check_join.py $work/pin_shifted.lef
python3 tests/abutment/edit_lef.py --drop-strap VDD $views/$design.lef $work/strap_dropped.lef || exit 1
expect FAIL abutment_join --shows "VDD M9 straps are" python3 scripts/abutment/check_join.py $work/strap_dropped.lef

# Two abstracts, the west one first. An input moved on the east instance's
# west edge misses its output across the join, and on the west instance it
# faces no join.
expect PASS abutment_join --shows "chain_pins=70" python3 scripts/abutment/check_join.py $views/$design.lef $views/$design.lef
python3 tests/abutment/edit_lef.py --shift-pin "chain_in_data[5]" --north 0.064 $views/$design.lef $work/input_shifted.lef || exit 1
expect FAIL abutment_join --shows "chain_out_data[5] at" \
    python3 scripts/abutment/check_join.py $views/$design.lef $work/input_shifted.lef
expect PASS abutment_join --shows "chain_pins=70" \
    python3 scripts/abutment/check_join.py $work/input_shifted.lef $views/$design.lef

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
context_expect PASS "mode=func corner=ff kind=register endpoints=1 worst_alone=10.00 worst_context=7.00 worst_at=west/u_a/D loss_max=3.00" \
    python3 scripts/abutment/context_hold.py compare --mode func --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair.tsv
grep -v "^memory.east/" $context/pair.tsv > $context/pair_missing.tsv
context_expect FAIL "memory endpoint east/u_ram/addr_in[0] has no path in the pair" \
    python3 scripts/abutment/context_hold.py compare --mode func --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair_missing.tsv
context_expect FAIL "no endpoint table" \
    python3 scripts/abutment/context_hold.py compare --mode func --corner ff --report $context/endpoints.tsv \
    $context/alone.tsv $context/pair_stopped.tsv

# An SDC that names a pin inside the macro can't be read on the pair, which
# holds the macro twice.
cp constraints/${design}_func.sdc $context/inner_pin.sdc
echo 'set_false_path -hold -to [get_pins u_chain/D]' >> $context/inner_pin.sdc
context_expect FAIL "names objects inside the macro" \
    env CONTEXT_WORK=$context/inner_pin CONTEXT_MODE_SDC=$context/inner_pin.sdc scripts/abutment/context_hold.sh $views ff
context_expect FAIL "mode=shift corner=$corner timing alone stopped" \
    env CONTEXT_WORK=$context/stopped CONTEXT_MODE=shift CONTEXT_TIMER=false scripts/abutment/context_hold.sh $views $corner

# BASELINE TIMING
ABUTMENT_WORK=$work/baseline scripts/abutment/check.sh $views $corner
[ -f $work/baseline/${corner}_paths.tsv ] || { echo "wrong: the baseline run gave no paths"; exit 1; }

# RESET BUDGETS AS RELEASE 1.1 WROTE THEM
# Two copies of the functional hand-off SDC, one with rst_n's delay put back
# to 0 at the clk pin and one with the bound that ends at rpt_tvalid put back
# to the block's, as the release 1.1 generator left both. Each must fail the
# budget comparison, read against the baseline's slacks and arrival.
budgets() {
    python3 scripts/abutment/compare.py --corner $corner --report $work/reset_paths.tsv \
        $work/baseline/${corner}_model.tsv $work/baseline/${corner}_flat.tsv \
        --budgets func "$1" $sdc_dir/${design}_func.sdc \
        model=$work/baseline/${corner}_model_budgets.tsv flat=$work/baseline/${corner}_flat_budgets.tsv
}
handoff_func=$views/${design}_func_$corner.sdc
expect PASS handoff_budgets --shows "mode=func" budgets $handoff_func
sed 's/^\(set_input_delay -clock clk\) [0-9.]* \(\[get_ports rst_n\]\)$/\1 0 \2/' $handoff_func > $work/reset_at_pin.sdc
block_bound=$(sed -n 's/^set_max_delay \([0-9.]*\) \(.* -to \[get_ports rpt_tvalid\]\)$/\1/p' $sdc_dir/${design}_func.sdc)
if [ -n "$block_bound" ]; then
    sed "s/^set_max_delay [0-9.]* \(.* -to \[get_ports rpt_tvalid\]\)$/set_max_delay $block_bound \1/" \
        $handoff_func > $work/reset_bound_as_block.sdc
else
    echo "wrong: $sdc_dir/${design}_func.sdc bounds no path to rpt_tvalid"
    status=1
fi
for file in reset_at_pin reset_bound_as_block; do
    [ "$(diff $handoff_func $work/$file.sdc | grep -c '^>')" = 1 ] \
        || { echo "wrong: $file.sdc is not the hand-off SDC with one line changed"; status=1; }
done
expect FAIL handoff_budgets --shows "set_input_delay -max 0 on [get_ports rst_n], expected" budgets $work/reset_at_pin.sdc
expect FAIL handoff_budgets --shows "set_max_delay $block_bound from [get_ports rst_n] to [get_ports rpt_tvalid], expected" \
    budgets $work/reset_bound_as_block.sdc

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

# MIXED PAIRS
# The east instance read from another folder. With the same views on both
# sides the chain paths time exactly as in the baseline. The shifted model
# moves the paths across the join on the west instance, and none of them on
# the east one, whose chain outputs are the pair's own.
expect PASS abutment --shows "corner=$corner" \
    env ABUTMENT_WORK=$work/mixed_same ABUTMENT_EAST_VIEWS=$views scripts/abutment/check.sh $views $corner
if cmp -s $work/baseline/${corner}_paths.tsv $work/mixed_same/${corner}_paths.tsv; then
    echo "ok: the same views as a mixed pair give the baseline's path table"
else
    echo "wrong: the same views as a mixed pair differ from the baseline"
    status=1
fi
expect FAIL abutment --shows "at east/chain_in_data[0]" \
    env ABUTMENT_WORK=$work/mixed_shifted_west ABUTMENT_EAST_VIEWS=$views scripts/abutment/check.sh $shifted $corner
expect PASS abutment --shows "corner=$corner" \
    env ABUTMENT_WORK=$work/mixed_shifted_east ABUTMENT_EAST_VIEWS=$shifted scripts/abutment/check.sh $views $corner
expect FAIL abutment --shows "missing $work/no_views/$design.v" \
    env ABUTMENT_WORK=$work/mixed_missing ABUTMENT_EAST_VIEWS=$work/no_views scripts/abutment/check.sh $views $corner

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
