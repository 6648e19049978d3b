#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

make --no-print-directory equivalence-netlist
placed=build/equivalence/placed.v
work=build/equivalence/bad
rm -rf "$work"
mkdir -p "$work"

# The first inverter outside the scan path becomes a buffer of the same
# threshold, so that its output follows its input.
python3 - "$placed" "$work/removed_inverter.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
for gate in re.finditer(r"^ INVx1_ASAP7_75t_(\w+) (\S+) \(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", text, re.M):
    if f".SI({gate.group(4)})" not in text:
        break
else:
    sys.exit("no inverter to remove")
text = text[: gate.start()] + f" BUFx2_ASAP7_75t_{gate.group(1)} {gate.group(2)} (.A({gate.group(3)}),\n    .Y({gate.group(4)}));" + text[gate.end():]
open(sys.argv[2], "w").write(text)
print(f"inverter {gate.group(2)} ({gate.group(3)} to {gate.group(4)}) made a buffer")
PYTHON

if make --no-print-directory equivalence EQ_CANDIDATE="$work/removed_inverter.v" EQ_RUN="$work/run" > "$work/check.log" 2>&1; then
    echo "FAIL removed_inverter: the check passed"
    exit 1
fi

# Exit 1 is a proven difference and 2 no answer, which fails the check too.
# Any other code means that the check did not get as far as the copy.
status=$(cat "$work/run/exit_code" 2>/dev/null || echo none)
case $status in
    1) echo "ok   removed_inverter: difference found" ;;
    2) echo "ok   removed_inverter: no proof" ;;
    *) echo "FAIL removed_inverter: the check did not run (exit $status), see $work/check.log"; exit 1 ;;
esac
cat "$work/run/verdict.txt"
