#!/usr/bin/env bash
# Usage: tests/area_bench/survivors.sh RTL_DIR [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:?usage: tests/area_bench/survivors.sh RTL_DIR [WORK_DIR]}
work=${2:-build/area_bench/survivors}
rtl=$(cd "$rtl" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

fail() {
    echo "area_bench survivors: $1"
    status=1
}

# MUTANT COPIES
# Each copy is the RTL with the change of one mutant that sign-off's
# mutation check of release 4.0 left alive, written as an RTL edit.
copy() {
    local name=$1
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp -r "$rtl" "$work/$name/rtl"
}

edit() {
    local name=$1 file=$2 from=$3 to=$4
    python3 - "$work/$name/rtl/$file" "$from" "$to" <<'PY' || fail "$name: the edit does not apply to $file"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

# BUILD AND PLAY EVERY RUN
play() {
    local name=$1 files verdict=survives number=0 plusargs
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$work/$name/rtl/#g")
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            --x-initial unique --x-assign unique -j 4 --top-module kangaroo_csi_area_tb \
            -Mdir "$work/$name/obj" tb/models/* $files \
            area/bench/area_bench_checks.sv area/bench/kangaroo_csi_area_tb.sv > "$work/$name/build.log" 2>&1; then
        fail "$name: does not build (see $work/$name/build.log)"
        return
    fi
    while read -r plusargs; do
        number=$((number + 1))
        timeout 300 "$work/$name/obj/Vkangaroo_csi_area_tb" $plusargs > "$work/$name/run$number.log" 2>&1
        if ! grep -q '^BENCH PASS' "$work/$name/run$number.log"; then
            verdict="killed by '$plusargs'"
            break
        fi
    done < area/bench/runs.txt
    echo "area_bench survivors: $name $verdict"
}

# 9, csi_select.sv: bit 1 of iteration read inverted
copy m9
edit m9 csi_select.sv \
    $'      chosen_valid[iteration] <= 1\'b1;\n      iteration               <= iteration + 3\'d1;' \
    $'      chosen_valid[iteration ^ 3\'b010] <= 1\'b1;\n      iteration               <= (iteration ^ 3\'b010) + 3\'d1;'
edit m9 csi_select.sv \
    $'      chosen_port[iteration] <= choice_port;\n      chosen_atom[iteration] <= choice_atom;' \
    $'      chosen_port[iteration ^ 3\'b010] <= choice_port;\n      chosen_atom[iteration ^ 3\'b010] <= choice_atom;'
play m9

# 20, csi_mgs.sv: load condition of cur_iter inverted
copy m20
edit m20 csi_mgs.sv \
    $'    if ((state == ST_IDLE) && upd_start) begin\n      cur_iter <= upd_iter;' \
    $'    if (!((state == ST_IDLE) && upd_start)) begin\n      cur_iter <= upd_iter;\n    end\n    if ((state == ST_IDLE) && upd_start) begin'
play m20

# 30, csi_control.sv: update of older stuck at 1
copy m30
edit m30 csi_control.sv "if (!queued[!done_set] || take)" "if (1'b1)"
play m30

# 31, csi_mgs.sv: bit 0 of R's positive saturation value inverted in the store
copy m31
edit m31 csi_mgs.sv \
    "      r_store[triangle(cur_iter) + 5'(cur_j)] <= value;" \
    "      r_store[triangle(cur_iter) + 5'(cur_j)] <= value ^ {15'd0, (\$signed(48'(acc_im[0][0]) + 48'(acc_im[1][0]) + 48'sd32768) >>> 16) > 48'sd32767, 15'd0, (\$signed(48'(acc_re[0][0]) + 48'(acc_re[1][0]) + 48'sd32768) >>> 16) > 48'sd32767};"
play m31

# 93, csi_mgs.sv: step_last term of level_load stuck at 0
copy m93
edit m93 csi_mgs.sv \
    "assign level_load = (state == ST_SOLVE) && (solve_pre ? (step == 5'd2) : ((step == step_last) && (level != 3'd0)));" \
    "assign level_load = (state == ST_SOLVE) && (solve_pre ? (step == 5'd2) : (1'b0 && (level != 3'd0)));"
play m93

# 110, csi_mgs.sv: idle term of the solve_last load stuck at 1
copy m110
edit m110 csi_mgs.sv \
    $'      level <= solve_atoms_m1;\n      solve_last <= solve_atoms_m1;' \
    $'      level <= solve_atoms_m1;\n    end\n    if (solve_start) begin\n      solve_last <= solve_atoms_m1;'
play m110

exit $status
