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
