#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list="${*:-2 8}"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

for lanes in $lanes_list; do
  work="build/regress/lanes_$lanes"
  mkdir -p "$work/rtl"
  sources=""
  for file in $files; do
    if [ "$(basename "$file")" = "kangaroo_csi.sv" ]; then
      sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$file" > "$work/rtl/kangaroo_csi.sv"
      grep -q "parameter int LANES = $lanes" "$work/rtl/kangaroo_csi.sv"
      sources="$sources $work/rtl/kangaroo_csi.sv"
    else
      sources="$sources $file"
    fi
  done

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module kangaroo_csi_tb -GLANES="$lanes" -Mdir "$work/obj" \
    tb/models/*.v tb/models/*.sv $sources tb/kangaroo_csi_tb.sv > "$work/build.log" 2>&1

  # The workload case spaces its packets for an engine at least as fast as
  # N = 4, so at N = 2 a packet is dropped and the headers differ. The
  # workload_n2 case spaces them for N = 2 and suits every N.
  runs="small directed enable_between workload_n2"
  if [ "$lanes" -ge 4 ]; then
    runs="$runs workload"
  fi

  for run in $runs; do
    log="$work/$run.log"
    if timeout 120 "$work/obj/Vkangaroo_csi_tb" +test="$run" +period_ns=1.0 > "$log" 2>&1 \
        && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "lanes $lanes $run: pass $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      echo "lanes $lanes $run: FAIL (see $log)"
      status=1
    fi
  done
done

exit $status
