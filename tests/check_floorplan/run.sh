#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

defs=${FLOW_DEFS:-build/flow/def}
work=${FLOW_WORK:-build/flow}/check_floorplan_cases
floorplan=$defs/2_4_floorplan_pdn.def
placed=$defs/3_5_place_dp.def
mkdir -p "$work"

expect_failure() {
    local name=$1 pattern=$2 config=$3 def=$4
    if python3 scripts/check_floorplan.py --config "$config" --floorplan "$floorplan" --placed "$def" > "$work/$name.log"; then
        echo "FAIL $name: the check passed"
        exit 1
    fi
    if ! grep -q "^FAIL.*$pattern" "$work/$name.log"; then
        echo "FAIL $name: no failure on '$pattern'"
        exit 1
    fi
    echo "ok   $name"
}

# The first mirrored bank turned R0, with its pins away from the channel.
sed -E '0,/( fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FS /s//\1 N /' "$placed" > "$work/rotated.def"
expect_failure rotated_macro "orientation R0 (want MX)" flow/config.mk "$work/rotated.def"

# The soft blockage at the mouth of pair 0's channel removed.
awk '/PLACEMENT \+ SOFT/ && !done { done = 1; next } { print }' "$placed" > "$work/open_mouth.def"
expect_failure open_mouth "pair 0 channel mouth" flow/config.mk "$work/open_mouth.def"

# Signals allowed onto M8.
sed -E 's/^(export MAX_ROUTING_LAYER *=).*/\1 M8/' flow/config.mk > "$work/config.mk"
expect_failure signal_layers "signal routing" "$work/config.mk" "$placed"

# The earlier outline of 410.4 x 105.84 um, 3.88:1.
sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 410400 105840 ) ;/' "$placed" > "$work/narrow.def"
expect_failure narrow_outline "want exactly 4:1" flow/config.mk "$work/narrow.def"

# An east chain register one site west of its column. The column's own edge
# is legal, which the check compares in database units.
python3 - flow/config.mk "$placed" "$work/east_chain.def" <<'PY'
import re, sys
config, source, target = sys.argv[1:]
settings = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", open(config).read(), re.M))
core_right = float(settings["CORE_AREA"].split()[2])
column = float(settings["CHAIN_COLUMN"])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
edge = round((core_right - column) * units)
site = round(0.054 * units)
pattern = r"(- u_chain\.chain_east_data\\\[1\\\]\$_DFF_P_ \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))"
moved, count = re.subn(pattern, lambda m: m.group(1) + str(edge - site) + m.group(3), text, count=1)
if count != 1:
    sys.exit("no east chain register to move")
open(target, "w").write(moved)
PY
expect_failure east_chain_column "east chain registers" flow/config.mk "$work/east_chain.def"
