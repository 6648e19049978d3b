#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:-1}"
work=build/bench_sim
mkdir -p "$work"

python3 - > "$work/files.f" <<'PY'
import glob, json
design = json.load(open("design.json"))
for name in sorted(glob.glob("tb/models/*")):
    print(name)
for name in design["files"]:
    print(name)
for name in design["bench"]["files"]:
    print(name)
PY

# The RTL's assertions hold only once a reset has been seen, and in four
# states the simulator evaluates them on the unknown start state, so they are
# left out here. The Verilator runs of the bench keep them.
status=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log="$work/$name.log"
  if poppy sim --no-assert -f "$work/files.f" --top kangaroo_csi_tb --seed "$seed" $plusargs +period_ns=1.0 > "$log" 2>&1 \
      && grep -q '^BENCH PASS$' "$log"; then
    echo "four-state $plusargs: pass"
  else
    echo "four-state $plusargs: FAIL (see $log)"
    status=1
  fi
done < tb/runs.txt

exit $status
