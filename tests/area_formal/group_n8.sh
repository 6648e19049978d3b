#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${AREA_FORMAL_WORK:-build/area/formal_n8}
fail() { echo "FAIL: $*"; exit 1; }
mkdir -p "$work"
work=$(realpath "$work")

# COPIES
scripts/lp_source.sh "$work/base"
scripts/eco_source.sh "$work/share" eco/*.patch lp/rtl.patch area/rtl_share.patch
for copy in base share; do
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

# MITER
area/formal/prepare.sh "$work/list_base/design.json" "$work/list_share/design.json" 8 "$work/miter_n8" \
    > "$work/miter_n8.log" 2>&1 || { cat "$work/miter_n8.log"; fail "the N = 8 miter was not built"; }
cat > "$work/miter_n8/group.sby" <<SBY
[options]
mode prove
depth 4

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
SBY

# GROUP AT EIGHT LANES
# The delay-stage lemma it relies on is proved by run.sh. Only a pass by
# k-induction counts.
start=$(date +%s)
status=0
(cd "$work/miter_n8" && sby -f -d run group.sby > sby.log 2>&1) || status=$?
log="$work/miter_n8/sby.log"
[ "$status" -eq 0 ] && grep -q 'successful proof by k-induction' "$log" && grep -q 'DONE (PASS' "$log" \
    || { tail -n 20 "$log"; fail "the group at eight lanes is not proved equal to release 2.0 (sby status $status)"; }
echo "PASS: group_n8 proved by k-induction at depth 4 [$(( $(date +%s) - start )) s]"
