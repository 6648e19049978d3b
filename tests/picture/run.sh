#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

layout=${1:?usage: tests/picture/run.sh DEF LEF...}
shift
work=${PICTURE_TEST_WORK:-build/picture_test}
mkdir -p "$work"
status=0


# GOOD LAYOUT
if python3 scripts/picture_layout.py --def "$layout" --output "$work/good.png" --lef "$@" > "$work/good.log" 2>&1 \
    && [ -s "$work/good.png" ]; then
    echo "picture good layout: drawn"
else
    echo "picture good layout: FAIL (see $work/good.log)"
    status=1
fi

# BAD LAYOUTS
# Each edit removes what the picture must show, and the script must stop
# without writing a picture.
bad_case() {
    local name=$1
    shift
    "$@" "$layout" > "$work/$name.def"
    rm -f "$work/$name.png"
    if python3 scripts/picture_layout.py --def "$work/$name.def" --output "$work/$name.png" --lef "${lefs[@]}" \
        > "$work/$name.log" 2>&1 || [ -f "$work/$name.png" ]; then
        echo "picture $name: FAIL, a picture was drawn"
        status=1
    else
        echo "picture $name: refused, $(tail -1 "$work/$name.log")"
    fi
    rm -f "$work/$name.def"
}
lefs=("$@")
bad_case clock_net_renamed sed 's/^    - clk ( PIN clk )/    - clk_renamed ( PIN clk )/'
bad_case trunk_branch_cut sed 's/^\(    - clock_root_out ( clock_root Y ) ( clock_branch_1_0 A )\) ( clock_branch_1_1 A )/\1/'
bad_case no_macros sed '/ fakeram[0-9_x]* + FIXED/d'
bad_case no_m9_straps sed '/NEW M9 [0-9]* + SHAPE STRIPE/d'

exit $status
