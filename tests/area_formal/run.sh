#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${AREA_FORMAL_WORK:-build/area/formal_test}
fail() { echo "FAIL: $*"; exit 1; }
mkdir -p "$work"
work=$(realpath "$work")

# COPIES
# Release 2.0 and the shared-arithmetic patch on top of it. The wrong copy
# drops mul_busy from the product registers' gate, so a residual product
# leaves the lane's multiplier one cycle early.
scripts/lp_source.sh "$work/base"
scripts/eco_source.sh "$work/share" eco/*.patch lp/rtl.patch area/rtl_share.patch
sed 's/^+      \.enable      (start | active | mul_busy | rst),$/+      .enable      (start | active | rst),/' \
    area/rtl_share.patch > "$work/wrong_gate.patch"
! cmp -s area/rtl_share.patch "$work/wrong_gate.patch" || fail "the wrong gate was not put into the patch copy"
scripts/eco_source.sh "$work/wrong" eco/*.patch lp/rtl.patch "$work/wrong_gate.patch"

# The group wrappers join each copy's source list.
for copy in base share wrong; do
    wrapper=antenna_group.sv
    [ $copy = base ] && wrapper=antenna_group_2v0.sv
    mkdir -p "$work/list_$copy"
    python3 - "$work/$copy/design.json" "$PWD/area/formal/$wrapper" "$work/list_$copy/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
files = [f for f in design["files"] if f.endswith(".sv")] + [sys.argv[2]]
json.dump({"files": files}, open(sys.argv[3], "w"), indent=2)
PY
done

# MITERS
# The wrong copy's miter holds the group in the update step, which is where
# the early product shows and keeps the counterexample search short.
area/formal/prepare.sh "$work/list_base/design.json" "$work/list_share/design.json" 4 "$work/miter_n4" \
    > "$work/miter_n4.log" 2>&1 || { cat "$work/miter_n4.log"; fail "the N = 4 miter was not built"; }
area/formal/prepare.sh "$work/list_base/design.json" "$work/list_wrong/design.json" 4 "$work/miter_wrong" \
    --update-only > "$work/miter_wrong.log" 2>&1 || { cat "$work/miter_wrong.log"; fail "the wrong miter was not built"; }

sby_job() {
    cat > "$1/group.sby" <<EOF
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_json group_2v0.json
read_json group_4v0.json
read_verilog -formal -sv group_miter.sv
prep -top group_miter

[files]
group_2v0.json
group_4v0.json
group_miter.sv
EOF
    (cd "$1" && sby -f -d run group.sby > sby.log 2>&1)
}

# GROUP AT FOUR LANES
# k-induction, base case and step in two solver processes beside the lemmas.
# Each job runs in a process group of its own, so that an early failure
# stops its solvers too.
start=$(date +%s)
set -m
sby_job "$work/miter_n4" prove 4 &
group_job=$!

# WRONG GATE ON THE SAME MITER
sby_job "$work/miter_wrong" bmc 16 &
wrong_job=$!
set +m
trap 'kill -- -$group_job -$wrong_job 2> /dev/null || true' EXIT

# DELAY-STAGE PRODUCTS
# 2.0's 16 x 6 and 16 x 7 split against 4.0's 16 x 8 and 16 x 9 split of the
# same operand and twiddle, one proof per twiddle value. A wrong split table
# (the twiddle zero-extended to 16 bits) must be refuted.
lemma() {
    yosys -p "read_verilog -sv $1; prep -top lane_lemma; flatten; sat -prove fails 0 -verify" < /dev/null > "$2" 2>&1
}
for file in "$work"/miter_n4/lane_lemma_[0-9].sv; do
    lemma_start=$(date +%s)
    lemma "$file" "${file%.sv}.log" || fail "$(basename "$file") is not proved, see ${file%.sv}.log"
    grep -q 'SUCCESS' "${file%.sv}.log" || fail "$(basename "$file") ended without a verdict"
    echo "$(basename "$file" .sv): proved [$(( $(date +%s) - lemma_start )) s]"
done
if lemma "$work/miter_n4/lane_lemma_zero_extended.sv" "$work/miter_n4/lane_lemma_wrong.log"; then
    fail "the wrong split is not refuted"
fi
grep -q 'FAIL' "$work/miter_n4/lane_lemma_wrong.log" || fail "the wrong split ended without a counterexample"
echo "lane_lemma_wrong: refuted"

# Only a pass by k-induction counts. An unknown status (base case passed,
# step failed) is a failure.
status=0
wait $group_job || status=$?
log="$work/miter_n4/sby.log"
[ "$status" -eq 0 ] && grep -q 'successful proof by k-induction' "$log" && grep -q 'DONE (PASS' "$log" \
    || { tail -n 20 "$log"; fail "the group at four lanes is not proved equal to release 2.0 (sby status $status)"; }
echo "group_n4: proved by k-induction at depth 4 [$(( $(date +%s) - start )) s]"

status=0
wait $wrong_job || status=$?
log="$work/miter_wrong/sby.log"
[ "$status" -eq 2 ] && grep -q 'DONE (FAIL' "$log" \
    || { tail -n 20 "$log"; fail "the wrong gate ended with sby status $status, not with a counterexample"; }
echo "group_n4_wrong_gate: refuted, $(grep -o 'failed assertion group_miter\.[a-z_0-9]* .* step [0-9]*' "$log" | head -n 1)"

# GROUP AT TWO LANES
# Separate datapaths, every job must be proved.
LP_EQ_JOBS=area/formal/jobs_share.txt tools/lp_equivalence.sh \
    "$work/list_base" "$work/list_share" "$work/run_good" group_n2 \
    || fail "the group at two lanes is not proved equal to release 2.0"

# WRONG GATE, EQUIVALENCE CHECKER
# The check must refute it with a counterexample, not end without an answer.
status=0
LP_EQ_JOBS=area/formal/jobs_share.txt tools/lp_equivalence.sh \
    "$work/list_base" "$work/list_wrong" "$work/run_wrong" group || status=$?
[ "$status" -eq 1 ] || fail "the wrong gate ended with status $status, not with a counterexample"

echo "PASS: the delay-stage products and the group at two and four lanes are proved, and the wrong copies are refuted"
