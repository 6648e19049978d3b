#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=${OWN_CHECKS_WORK:-build/checks/tests}/bump_sources
layout=${FINAL_DEF:-build/flow/eco/kangaroo_csi.def}
mkdir -p $work

# Cases are edited copies of the final DEF.
check() {
    local verdict=$1 shows=$2 def=$3
    expect $verdict bump_sources --shows "$shows" \
        python3 scripts/bump_sources.py $def --toml signoff/kangaroo_csi.toml --check
}

check PASS "feeds" $layout

# Every M9 strap moved 2.16 um east.
python3 - $layout $work/shifted.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
shift = lambda m: "M9 %s + SHAPE STRIPE ( %d %s ) ( %d %s )" % (
    m.group(1), int(m.group(2)) + 2160, m.group(3), int(m.group(4)) + 2160, m.group(5))
open(sys.argv[2], "w").write(re.sub(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", shift, text))
PY
check FAIL "are not those of" $work/shifted.def

# No M9 strap at all.
sed -E 's/ M9 ([0-9]+) \+ SHAPE STRIPE/ M8 \1 + SHAPE STRIPE/' $layout > $work/no_mesh.def
check FAIL "no upright M9 strap" $work/no_mesh.def
exit $status
