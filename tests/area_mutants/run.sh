#!/usr/bin/env bash
# Usage: tests/area_mutants/run.sh [COPY ...]   (default: same wrong m20 m110 m93 m9 m30)
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

rtl=${AREA_MUTANTS_RTL:-build/area/tree/rtl}
work=${AREA_MUTANTS_WORK:-build/area/mutant_proofs}
budget=${AREA_MUTANTS_BUDGET_S:-900}
parallel=${AREA_MUTANTS_JOBS:-2}
libs=/opt/orfs/flow/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$work"
rtl=$(cd "$rtl" && pwd)
work=$(cd "$work" && pwd)
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(same wrong m20 m110 m93 m9 m30)

# COPIES
# The survivors' edits are read from tests/area_bench/survivors.sh, with its
# copy and edit steps redefined here and its bench runs left out.
status=0
fail() {
    echo "area_mutants: $1"
    status=1
}

copy() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1"
    cp -r "$rtl" "$work/$1/rtl"
}

edit() {
    local name=$1 file=$2 from=$3 to=$4
    [ -d "$work/$name" ] || return 0
    python3 - "$work/$name/rtl/$file" "$from" "$to" <<'PY' || fail "$name: the edit does not apply to $file"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

play() { :; }

edits=$(sed -n '/^# 9, csi_select.sv/,/^exit /p' tests/area_bench/survivors.sh | grep -v '^exit ')
[ -n "$edits" ] || { echo "area_mutants: no edits found in tests/area_bench/survivors.sh"; exit 2; }
for name in "${names[@]}"; do
    case $name in
        wrong)
            # The report valid without its reset, a lost-reset mutant on
            # which the bench failed in the four-state simulator
            copy wrong
            edit wrong csi_report.sv $'      rpt_tvalid <= 1\'b0;\n      rpt_tlast <= 1\'b0;' $'      rpt_tlast <= 1\'b0;' ;;
        same)
            # The original against itself, which the merge alone must prove
            copy same ;;
        wrong_older)
            # Killed by the bench: the set that completes while the other
            # is queued is taken as the older one.
            copy wrong_older
            edit wrong_older csi_control.sv "            older <= done_set;" "            older <= !done_set;" ;;
        m*)
            grep -q "^copy $name\$" <<< "$edits" || { fail "$name: no such survivor"; continue; }
            copy "$name"
            eval "$(sed -n "/^copy $name\$/,/^play $name\$/p" <<< "$edits")" ;;
        *) fail "$name: unknown copy" ;;
    esac
done
for name in "${names[@]}"; do
    if [ "$name" != same ] && diff -rq "$rtl" "$work/$name/rtl" > /dev/null; then
        fail "$name: the copy equals the RTL"
    fi
done
[ "$status" -eq 0 ] || exit 2

# FLAT COPIES
# Clock gates stay black boxes until the miter turns them into enables, and
# the memory macros stay black boxes until the miter cuts them.
flatten() {
    local source=$1 out=$2 files
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f[4:] for f in json.load(open(sys.argv[2]))["files"] if not f.endswith("clock_gate.sv")))' "$source" "$rtl/../design.json")
    yosys -q -l "$out.log" -p "
        read_liberty -lib $libs/fakeram_256x64.lib $libs/fakeram7_128x64.lib
        read_slang --top kangaroo_csi $files $root/area/formal/clock_gate_formal.sv
        hierarchy -top kangaroo_csi
        proc
        chformal -remove
        flatten
        memory -nomap
        memory_map
        opt_clean
        setundef -undriven -zero
        write_json $out" < /dev/null > /dev/null 2>&1
}

# MITER AND REDUCTION
prepare() {
    local name=$1 dir=$work/$1
    flatten "$dir/rtl" "$dir/mutant.json" || { echo "$name: flattening failed, see $dir/mutant.json.log"; return 2; }
    python3 tests/area_mutants/miter.py "$work/original.json" "$dir/mutant.json" "$dir/pair.json" "$dir/miter.sv" \
        > "$dir/miter.log" 2>&1 || { cat "$dir/miter.log"; return 2; }
    yosys -q -l "$dir/aiger.log" -p "
        read_json $dir/pair.json
        read_verilog -sv $dir/miter.sv
        hierarchy -top mutant_miter
        proc
        flatten
        setundef -undriven -zero
        setundef -init -zero
        async2sync
        techmap
        dffunmap
        opt -fast -keepdc -nodffe -nosdff
        aigmap
        setundef -undriven -zero
        setundef -zero
        opt_clean
        write_aiger -zinit -map $dir/miter.aim $dir/miter.aig" < /dev/null > /dev/null 2>&1 \
        || { echo "$name: the AIGER miter was not written, see $dir/aiger.log"; return 2; }
    python3 tests/area_mutants/correspond.py "$dir/miter.aig" "$dir/miter.aim" "$dir/reduced.aig" \
        > "$dir/correspond.log" 2>&1 || { cat "$dir/correspond.log"; return 2; }
}

# PROOF
# PDR on the reduced miter within the budget. A counterexample or a proof
# is a verdict, anything else is undecided.
prove() {
    local name=$1 dir=$work/$1 start verdict
    start=$(date +%s)
    if ! prepare "$name"; then
        echo "$name: error" > "$dir/verdict"
        return
    fi
    if grep -q 'output constant 0' "$dir/correspond.log"; then
        verdict="proved by register correspondence"
    else
        timeout $((budget + 60)) yosys-abc -c "read_aiger $dir/reduced.aig; print_stats; pdr -v -T $budget" \
            < /dev/null > "$dir/pdr.log" 2>&1
        if grep -q 'Property proved' "$dir/pdr.log"; then
            verdict="proved by pdr, $(grep -o 'Invariant F\[[0-9]*\] : [0-9]* clauses' "$dir/pdr.log" | tail -n 1)"
        elif grep -q 'was asserted in frame' "$dir/pdr.log"; then
            verdict="refuted, $(grep -o 'was asserted in frame [0-9]*' "$dir/pdr.log" | head -n 1)"
        else
            verdict="undecided"
        fi
    fi
    echo "$verdict [$(( $(date +%s) - start )) s, $(grep -o 'reduced: .*' "$dir/correspond.log")]" > "$dir/verdict"
}

flatten "$rtl" "$work/original.json" || { echo "area_mutants: the original was not flattened"; exit 2; }
running=0
for name in "${names[@]}"; do
    prove "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$parallel" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# VERDICTS
for name in "${names[@]}"; do
    verdict=$(cat "$work/$name/verdict" 2> /dev/null || echo "no verdict")
    echo "$name: $verdict"
    case $name:$verdict in
        wrong*:refuted*) ;;
        wrong*:*) fail "$name is not refuted" ;;
        *:proved*) ;;
        *) status=1 ;;
    esac
done
exit $status
