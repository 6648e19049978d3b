#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tools/area_bench_sim.sh [RTL_DIR]
rtl=${1:-rtl}
work=build/area_bench_sim
mkdir -p "$work"

python3 - "$rtl" > "$work/files.f" <<'PY'
import glob, json, sys
rtl = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
for name in sorted(glob.glob("tb/models/*")):
    print(name)
for name in design["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
print("area/bench/area_bench_checks.sv")
print("area/bench/kangaroo_csi_area_tb.sv")
PY

# The design's own assertions are left out, as in tools/bench_sim.sh. The
# bench's bound checks are procedural and stay in. Every run starts from X,
# and the reset case also from three random two-state starts.
status=0
run() {
  local name=$1
  shift
  if poppy sim --no-assert --threads 2 --build-threads 2 -f "$work/files.f" --top kangaroo_csi_area_tb "$@" \
      +period_ns=1.0 > "$work/$name.log" 2>&1 && grep -q '^BENCH PASS$' "$work/$name.log"; then
    echo "four-state $name: pass"
  else
    echo "four-state $name: FAIL (see $work/$name.log)"
    status=1
  fi
}

while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  run "$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')" --seed 1 $plusargs
done < area/bench/runs.txt
for seed in 1 2 3; do
  run "reset_random_start_$seed" --seed "$seed" --two-state=random:"$seed" --two-state-module kangaroo_csi +case=reset +seed="$seed"
done

exit $status
