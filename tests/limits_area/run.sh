#!/usr/bin/env bash
# The release 4.0 limits against the release limits, then the same check on
# copies with one more difference each, which must fail.
cd "$(dirname "$0")/../.."
release=signoff/kangaroo_csi.limits.toml
grade=signoff/kangaroo_csi_area.limits.toml
work=${LIMITS_TEST_WORK:-build/checks/tests/limits_area}
status=0
rm -rf "$work"
mkdir -p "$work"
for file in $release $grade; do
    [ -f "$file" ] || { echo "wrong: missing $file"; exit 1; }
done

# case NAME VERDICT GRADE_FILE
case_() {
    local name=$1 verdict=$2 file=$3
    python3 scripts/compare_limits.py $release "$file" --die-area-max 39400 > "$work/$name.log" 2>&1
    local exit_status=$?
    if { [ "$verdict" = pass ] && [ $exit_status -eq 0 ] && grep -q "CHECK limits_area PASS" "$work/$name.log"; } ||
       { [ "$verdict" = fail ] && [ $exit_status -eq 1 ] && grep -q "CHECK limits_area FAIL" "$work/$name.log"; }; then
        echo "ok: $name ($verdict)"
    else
        echo "wrong: $name should $verdict, exit status $exit_status"
        cat "$work/$name.log"
        status=1
    fi
}

# mutate NAME PYTHON_EXPRESSION_ON_TEXT
mutate() {
    python3 - "$grade" "$work/$1.toml" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
new = eval(sys.argv[3], {"text": text})
if new == text:
    sys.exit(f"mutation left the file as it was: {sys.argv[3]}")
open(sys.argv[2], "w").write(new)
PY
}

case_ committed pass $grade
cat $grade > "$work/comment.toml"; echo "# a comment only" >> "$work/comment.toml"
case_ comment pass "$work/comment.toml"
mutate uncertainty 'text.replace("uncertainty_ns = [0.008, 0.030]", "uncertainty_ns = [0.008, 0.025]", 1)' && case_ uncertainty fail "$work/uncertainty.toml"
mutate shift_period 'text.replace("period_ns = 10.0", "period_ns = 8.0")' && case_ shift_period fail "$work/shift_period.toml"
mutate period 'text.replace("period_ns = 1.0", "period_ns = 1.1")' && case_ period fail "$work/period.toml"
mutate chain_budget 'text.replace("input_ns = [0.0, 0.35]", "input_ns = [0.0, 0.4]")' && case_ chain_budget fail "$work/chain_budget.toml"
mutate ir 'text.replace("ir_drop_pct = 3", "ir_drop_pct = 4")' && case_ ir fail "$work/ir.toml"
mutate cells 'text.replace("cells = 100000", "cells = 120000")' && case_ cells fail "$work/cells.toml"
mutate area_larger 'text.replace("max = 39400", "max = 40000")' && case_ area_larger fail "$work/area_larger.toml"
mutate area_min 'text.replace("max = 39400", "min = 38000\nmax = 39400")' && case_ area_min fail "$work/area_min.toml"
mutate area_gone 'text.replace("figure = \"die_area_um2\"", "figure = \"die_area\"")' && case_ area_gone fail "$work/area_gone.toml"
mutate report_cycles 'text.replace("max = 24000", "max = 26000")' && case_ report_cycles fail "$work/report_cycles.toml"
exit $status
