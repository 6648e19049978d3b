#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

gold=${1:?usage: area/formal/prepare.sh GOLD_LIST GATE_LIST LANES OUT [--whole] [--update-only]} gate=$2 lanes=$3 out=$4
shift 4
mkdir -p "$out"

rtl_files() {
    python3 - "$1" <<'PY'
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(f for f in files if not f.endswith(("clock_gate.sv", "sram_256x64.sv", "sram_128x64.sv"))))
PY
}

# FLAT NETLISTS
for side in gold gate; do
    if [ $side = gold ]; then list=$gold; else list=$gate; fi
    yosys -q -l "$out/read_$side.log" -p "
        read_slang -G LANES=$lanes --top csi_antenna_group $(rtl_files "$list") area/formal/clock_gate_formal.sv
        hierarchy -top csi_antenna_group
        proc -norom
        flatten
        chformal -remove
        memory -nomap
        memory_map
        opt_clean
        setundef -undriven -zero
        write_json $out/$side.json" < /dev/null > /dev/null
done

# MITER
python3 area/formal/group_miter.py "$out/gold.json" "$out/gate.json" "$out" --lanes "$lanes" "$@"
