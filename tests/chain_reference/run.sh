#!/usr/bin/env bash
cd "$(dirname "$0")/../.."

layout=${1:-build/eco/layout/kangaroo_csi}
floorplan=${2:-build/flow/def/2_1_floorplan.def}
work=${CHAIN_REFERENCE_WORK:-build/checks/tests/chain_reference}
reference=lp/chain_reference.tsv
status=0
rm -rf "$work"
mkdir -p "$work"
for file in $layout.def $layout.v $floorplan $reference; do
    [ -f "$file" ] || { echo "wrong: missing $file (usage: $0 [LAYOUT_PREFIX [FLOORPLAN_DEF]])"; exit 1; }
done

# extract NAME VERDICT TEXT DEF NETLIST
extract() {
    local name=$1 verdict=$2 text=$3
    python3 scripts/chain_reference.py --def "$4" --netlist "$5" --output "$work/$name.tsv" > "$work/$name.log" 2>&1
    local exit_status=$?
    if { [ "$verdict" = pass ] && [ $exit_status -eq 0 ]; } || { [ "$verdict" = fail ] && [ $exit_status -ne 0 ]; }; then
        if grep -qF -- "$text" "$work/$name.log"; then
            echo "ok: $name"
            return
        fi
    fi
    echo "wrong: $name should $verdict showing '$text', exit status $exit_status"
    tail -3 "$work/$name.log"
    status=1
}

# COMMITTED TABLE
# Written again from the reference layout, it equals the committed one.
extract layout pass "210 flop, 25 clock, 9 trunk" $layout.def $layout.v
if ! cmp -s <(tail -n +2 "$work/layout.tsv") <(tail -n +2 $reference); then
    echo "wrong: $reference is not the table of $layout"
    status=1
fi

# NETLIST APART FROM THE DEF
# One east bank flop resized in the netlist alone.
sed -E '0,/SDFHx1_ASAP7_75t_R (\\u_chain\.chain_east_data\[0\]\$_DFF_P_ )/s//SDFHx2_ASAP7_75t_R \1/' \
    $layout.v > "$work/resized.v"
extract resized fail 'chain_east_data\[0\]$_DFF_P_ is SDFHx1_ASAP7_75t_R in the DEF and SDFHx2_ASAP7_75t_R' \
    $layout.def "$work/resized.v"

# SHARED LEAF
# A west bank leaf also clocks a register outside the chain banks.
other=$(grep -m1 -oE '^ *- g_lane\\\[0\\\]\.u_lane\.\S+ SDFH' $layout.def | awk '{print $2}')
sed -E "s/^( *- clknet_leaf_0_clock_chain_west_out \( clkbuf_leaf_0_clock_chain_west_out Y \))/\1 ( ${other//\\/\\\\} CLK )/" \
    $layout.def > "$work/shared.def"
extract shared fail "also clocks ${other}/CLK" "$work/shared.def" $layout.v

# FLOOR PLAN STEP
# The flow's step on a release 1.0 floor plan: with the whole table every
# chain flop is fixed, and with one flop left out of it the step stops.
grep -v 'chain_west_data\\\[5\\\]' $reference > "$work/short.tsv"
lefs=$(for name in TECH_LEF SC_LEF ADDITIONAL_LEFS; do
    make -s --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME="$work/flow_values" print-$name | sed "s/^$name: *//"
done)
for table in $reference "$work/short.tsv"; do
    name=$(basename "$table" .tsv)
    CHAIN_REFERENCE=$table FLOOR_PLAN=$floorplan LEFS="$lefs" openroad -no_init -no_splash -exit /dev/stdin \
        > "$work/place_$name.log" 2>&1 <<'TCL'
foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(FLOOR_PLAN)
source flow/chain_reference.tcl
chain_reference_place
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_chain.chain_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        incr fixed
    }
}
puts "fixed chain flops: $fixed"
TCL
done
if grep -q "fixed chain flops: 210" "$work/place_chain_reference.log"; then
    echo "ok: floor plan step"
else
    echo "wrong: floor plan step did not fix 210 chain flops"
    tail -3 "$work/place_chain_reference.log"
    status=1
fi
if grep -q "FLW-0933.*chain_west_data\\\\\[5\\\\\].* has no reference place" "$work/place_short.log" \
        && ! grep -q "fixed chain flops" "$work/place_short.log"; then
    echo "ok: floor plan step without a flop"
else
    echo "wrong: floor plan step went on without chain_west_data[5]"
    tail -3 "$work/place_short.log"
    status=1
fi
exit $status
