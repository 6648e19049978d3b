#!/usr/bin/env bash
# The committed outline of release 4.0 against the outline script, then
# altered inputs that must fail, and the netlist measurement on a small
# netlist whose figures are counted by hand.
cd "$(dirname "$0")/../.."
work=${OUTLINE_TEST_WORK:-build/checks/tests/area_outline}
status=0
rm -rf "$work"
mkdir -p "$work"

# The flow settings of release 4.0: release 2.0's, with the outline patch.
config=$work/config.mk
cp flow/config.mk "$config"
for patch in lp/flow.patch area/flow.patch; do
    patch --no-backup-if-mismatch --batch -s "$config" < "$patch" || { echo "wrong: $patch does not apply"; exit 1; }
done

# case NAME VERDICT PATTERN ARGUMENTS...
case_() {
    local name=$1 verdict=$2 pattern=$3
    shift 3
    python3 scripts/area/outline.py "$@" > "$work/$name.log" 2>&1
    local exit_status=$?
    if { [ "$verdict" = pass ] && [ $exit_status -eq 0 ] && grep -q -- "$pattern" "$work/$name.log"; } ||
       { [ "$verdict" = fail ] && [ $exit_status -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; }; then
        echo "ok: $name ($verdict)"
    else
        echo "wrong: $name should $verdict on '$pattern', exit status $exit_status"
        cat "$work/$name.log"
        status=1
    fi
}

# alter NAME SED_EXPRESSION
alter() {
    sed -E "$2" "$config" > "$work/$1.mk"
    cmp -s "$config" "$work/$1.mk" && { echo "wrong: $1 changed nothing"; status=1; }
}

# COMMITTED OUTLINE
case_ committed pass "^PASS" --config "$config" --check "$config"

# ALTERED OUTLINES
# A pitch of 10.70 um is no whole number of tracks; 10.96 um is 137 tracks,
# outside the range. Both keep the die, so its width is no longer a whole
# number of pitches either.
alter pitch_off_track 's/^export M9_PITCH( *)= .*/export M9_PITCH\1= 10.70/'
case_ pitch_off_track fail "pitch 10.7 um is not 132 to 136 whole tracks" --config "$config" --check "$work/pitch_off_track.mk"
alter pitch_range 's/^export M9_PITCH( *)= .*/export M9_PITCH\1= 10.96/'
case_ pitch_range fail "pitch 10.96 um is not 132 to 136 whole tracks" --config "$config" --check "$work/pitch_range.mk"

# The die of release 1.0's first full pass, 3.88:1.
alter aspect 's/^export DIE_AREA( *)= .*/export DIE_AREA\1= 0 0 410.4 105.84/'
case_ aspect fail "is not exactly 4:1" --config "$config" --check "$work/aspect.mk"

# Standard cells 600 um2 over and under the committed figure.
area=$(sed -nE 's/^export FLOORPLAN_CELL_AREA *= *([0-9.]+).*/\1/p' "$config")
[ -n "$area" ] || { echo "wrong: no FLOORPLAN_CELL_AREA in the patched settings"; exit 1; }
case_ over_band fail "outside 53.0 +- 0.5%" --cell-area "$(echo "$area + 600" | bc)" --check "$config"
case_ under_band fail "outside 53.0 +- 0.5%" --cell-area "$(echo "$area - 600" | bc)" --check "$config"

# A pitch and count forced outside the band fail unless asked for.
case_ forced_outside fail "FAIL utilization outside" --cell-area "$area" --pitch-tracks 134 --pitches 37
case_ forced_taken pass "DIE_AREA  = 0 0 396.64 99.16" --cell-area "$area" --pitch-tracks 134 --pitches 37 --outside-band

# The target band of the plan at 37 pitches of 10.72 um.
case_ plan_low pass "DIE_AREA  = 0 0 396.64 99.16" --cell-area 13910
case_ plan_high pass "DIE_AREA  = 0 0 396.64 99.16" --cell-area 14280

# NETLIST MEASUREMENT
# Two flops of drive 1 and 2 (each 0.0729 um2 larger as SDFH), a tie low
# with three loads (two more ties), a tie low on a port (none more), an
# inverter, an AND gate and the ten memories.
netlist=$work/small.v
{
    echo "module small(clk, a, y, z);"
    echo "  input clk;"
    echo "  input a;"
    echo "  output y;"
    echo "  output [1:0] z;"
    echo "  wire n1;"
    echo "  wire n2;"
    echo "  wire low;"
    echo "  DFFHQNx1_ASAP7_75t_R f1 ("
    echo "    .CLK(clk),"
    echo "    .D(a),"
    echo "    .QN(n1)"
    echo "  );"
    echo "  DFFHQNx2_ASAP7_75t_L f2 ("
    echo "    .CLK(clk),"
    echo "    .D(low),"
    echo "    .QN(n2)"
    echo "  );"
    echo "  INVx1_ASAP7_75t_R i1 ("
    echo "    .A(low),"
    echo "    .Y(y)"
    echo "  );"
    echo "  AND2x2_ASAP7_75t_R g1 ("
    echo "    .A(low),"
    echo "    .B(n1),"
    echo "    .Y(n2)"
    echo "  );"
    echo "  TIELOx1_ASAP7_75t_R t1 ("
    echo "    .L(low)"
    echo "  );"
    echo "  TIELOx1_ASAP7_75t_R t2 ("
    echo "    .L(z[0])"
    echo "  );"
    for index in 0 1 2 3 4 5 6 7; do
        echo "  fakeram_256x64 m$index ("
        echo "    .clk(clk)"
        echo "  );"
    done
    echo "  fakeram7_128x64 m8 ("
    echo "    .clk(clk)"
    echo "  );"
    echo "  fakeram7_128x64 m9 ("
    echo "    .clk(clk)"
    echo "  );"
    echo "endmodule"
} > "$netlist"
# (1.08 + 1.134 + 0.162 + 0.324 + 2 x 0.162) x 0.27 = 0.81648 um2 as
# synthesized, 0.1458 um2 of scan growth and two tie copies of 0.04374 um2:
# 1.04976 um2.
case_ netlist_figures pass "2 flops grow 0.146 um2 in the scan swap; 2 tie copies 0.087 um2" \
    --netlist "$netlist" --outside-band --pitch-tracks 134 --pitches 37
case_ netlist_total pass "standard cells at the floorplan 1.05 um2, memories 6340.22 um2" \
    --netlist "$netlist" --outside-band --pitch-tracks 134 --pitches 37

exit $status
