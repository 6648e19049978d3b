#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

record=${POWER_RECORD:-build/signoff/r14_record_eco}
netlist=${POWER_NETLIST:-build/eco/layout/kangaroo_csi.v}
layout=${POWER_DEF:-build/eco/layout/kangaroo_csi.def}
config=${POWER_CONFIG:-signoff/kangaroo_csi_eco.toml}
top_rtl=${POWER_TOP_RTL:-rtl/kangaroo_csi.sv}
work=${POWER_WORK:-build/power_baseline/tests}
mkdir -p "$work"

breakdown() {
    python3 scripts/power/breakdown.py --record "$record" --netlist "$netlist" --def "$layout" \
        --config "$config" --top-rtl "$top_rtl" "$@"
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if breakdown --out "$work/$name" "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the breakdown passed"
        exit 1
    fi
    if ! grep -q "^FAIL.*$pattern" "$work/$name.log"; then
        echo "FAIL $name: no failure on '$pattern'"
        cat "$work/$name.log"
        exit 1
    fi
    echo "ok   $name: $(grep -m1 '^FAIL' "$work/$name.log")"
}

# Pipe groups on two, one and no stages, and their bad inputs.
python3 tests/power/pipe_names.py || exit 1

instances=$record/power/instances.tsv
activity=$record/activity/activity.tcl

# Power report cut in the middle of a line.
head -c 10000000 "$instances" > "$work/cut.tsv"
expect_failure cut_report "line cut short" --instances "$work/cut.tsv"

# Power report cut at a line boundary, so whole instances are missing.
head -n 200000 "$instances" > "$work/short.tsv"
expect_failure short_report "netlist instances are not in the power report" --instances "$work/short.tsv"

# An instance that the layout does not have.
{ cat "$instances"; printf 'spare_buffer\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n'; } > "$work/extra.tsv"
expect_failure extra_instance "spare_buffer .* not in the netlist" --instances "$work/extra.tsv"

# One register's internal power raised by 1 mW, with its total to match.
awk -F '\t' 'BEGIN { OFS = "\t"; CONVFMT = "%.17g" } /^u_select\.store\$/ { $3 += 0.001; $6 += 0.001 } { print }' "$instances" > "$work/raised.tsv"
expect_failure raised_power "internal_power_mw: instances add up" --instances "$work/raised.tsv"

# No activity file.
expect_failure no_activity "activity .* not found" --activity "$work/missing_activity.tcl"

# An activity line that is not an activity entry.
sed '100s/.*/set "::so::activity(clk)" {2e+09}/' "$activity" > "$work/garbled.tcl"
expect_failure garbled_activity "garbled.tcl:100: unparsed line" --activity "$work/garbled.tcl"

# The inputs as they are.
if ! breakdown --out "$work/good" > "$work/good.log" 2>&1; then
    echo "FAIL good: the breakdown failed on the sign-off outputs"
    cat "$work/good.log"
    exit 1
fi
echo "ok   good: $(grep -c . "$work/good/instances.tsv") lines of breakdown"
