#!/usr/bin/env bash
# Usage: tests/area_bench/run.sh RTL_DIR [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:?usage: tests/area_bench/run.sh RTL_DIR [WORK_DIR]}
work=${2:-build/area_bench}
rtl=$(cd "$rtl" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

fail() {
    echo "area_bench: $1"
    status=1
}

# BUILD AND RUN ONE COPY
# The bench is built as sign-off builds it (random X, every file of
# design.json with the copy's RTL), and each run keeps its log.
build() {
    local name=$1 source=$2 flags=${3:-}
    local files
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$source/#g")
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j 4 $flags --top-module kangaroo_csi_area_tb \
        -Mdir "$work/$name/obj" tb/models/* $files \
        area/bench/area_bench_checks.sv area/bench/kangaroo_csi_area_tb.sv > "$work/$name/build.log" 2>&1
}

run() {
    local name=$1 log=$2
    shift 2
    timeout 300 "$work/$name/obj/Vkangaroo_csi_area_tb" "$@" > "$log" 2>&1
}

# WRONG COPIES
# Each is the good RTL with one edit, and the message of a bound check that
# must follow. The design's own assertions are left out of these builds, so
# that they cannot stop the run before the bound checks have spoken.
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

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if [ ! -x "$work/$name/obj/Vkangaroo_csi_area_tb" ] && ! build "$name" "$work/$name/rtl" --no-assert; then
        fail "$name: does not build (see $work/$name/build.log)"
        return
    fi
    run "$name" "$work/$name/run.log" "$@"
    if grep -q '^BENCH PASS' "$work/$name/run.log"; then
        fail "$name: passes, but must fail with '$pattern'"
    elif ! grep -q -- "$pattern" "$work/$name/run.log"; then
        fail "$name: fails without '$pattern' (see $work/$name/run.log)"
    else
        echo "area_bench: $name fails as it must: $(grep -m1 -- "$pattern" "$work/$name/run.log")"
    fi
}

# GOOD COPY
# Every run must pass, with every bound check attached.
mkdir -p "$work/good"
if ! build good "$rtl"; then
    fail "the good copy does not build (see $work/good/build.log)"
    exit 1
fi
number=0
while read -r plusargs; do
    number=$((number + 1))
    log="$work/good/run$number.log"
    run good "$log" $plusargs
    if ! grep -q '^BENCH PASS' "$log"; then
        fail "good copy, run '$plusargs' fails (see $log)"
    elif ! grep -q '^bound checks: memory 10 of 10, requester 9 of 9$' "$log"; then
        fail "good copy, run '$plusargs': not every bound check is attached"
    else
        echo "area_bench: good copy, run '$plusargs' passes"
    fi
done < area/bench/runs.txt

# residual write one cycle late, on the cycle of a later read
copy write_late
edit write_late csi_residual.sv "localparam int WRITE_DELAY = 7;" "localparam int WRITE_DELAY = 8;"
expect_failure write_late "residual read and write in one cycle" +case=workload
expect_failure write_late "without its read 7 cycles earlier" +case=workload
expect_failure write_late "lane read 0, residual read 1 and write 1 in one cycle" +case=workload

# residual write two cycles late, clear of the reads
copy write_later
edit write_later csi_residual.sv "localparam int WRITE_DELAY = 7;" "localparam int WRITE_DELAY = 9;"
expect_failure write_later "written 9 cycles after its read, not 7" +case=workload
expect_failure write_later "without its read 7 cycles earlier" +case=workload

# ingest writes into the set that the engine reads
copy ingest_on_report
edit ingest_on_report kangaroo_csi.sv ".wr_set      (pair_wr_set)," ".wr_set      (!pair_wr_set),"
expect_failure ingest_on_report "ingest write and engine access on set" +case=workload

# two lanes on the intermediate memory in one cycle
copy two_lanes
edit two_lanes kangaroo_csi.sv \
    ".lane_req   (inter_req)," ".lane_req   (inter_req | {inter_req[0], inter_req[LANES-1:1]}),"
expect_failure two_lanes "lane requests .* in one cycle" +case=workload

# rewrite requests three cycles apart, so that reads and writes of the
# stream share no parity
copy parity
edit parity csi_mgs.sv \
    "!cur_last && (count >= 8'd38) && (count <= 8'd68) && !count[0]" \
    "!cur_last && (count >= 8'd38) && (count <= 8'd82) && ((count - 8'd38) % 8'd3 == 8'd0)"
edit parity csi_mgs.sv "stream_word = 4'((count - 8'd38) >> 1);" "stream_word = 4'((count - 8'd38) / 8'd3);"
expect_failure parity "cycles before a rewrite write" +case=workload

# a working-vector read with every read of lane 0, in the passes
copy work_in_pass
edit work_in_pass kangaroo_csi.sv \
    ".work_req   (work_req)," ".work_req   (work_req | (inter_req[0] & !inter_we[0])),"
expect_failure work_in_pass "working-vector read of word .* and lane requests 00000001 in one cycle" +case=workload

# lane requests 64 cycles late, into the update slot after the choice
copy lanes_late
edit lanes_late kangaroo_csi.sv \
    $'      .STAGES (INTER_PIPE)\n    ) u_inter_request_pipe (' \
    $'      .STAGES (INTER_PIPE + 64)\n    ) u_inter_request_pipe ('
expect_failure lanes_late "working-vector .* and lane requests .* in one cycle" +case=workload

# a bound port that is renamed fails the build at the bind and nowhere else
copy renamed_port
edit renamed_port csi_residual.sv "output logic [7:0]  res_addr," "output logic [7:0]  res_word,"
sed -i "s/\bres_addr\b/res_word/g" "$work/renamed_port/rtl/csi_residual.sv"
edit renamed_port kangaroo_csi.sv "      .res_addr      (res_addr)," "      .res_word      (res_addr),"
if build renamed_port "$work/renamed_port/rtl"; then
    fail "renamed_port: builds, but the bind names a port that is gone"
elif ! grep -q "area_bench_checks.sv.*Signal definition not found.*res_addr" "$work/renamed_port/build.log" \
        || grep '^%Error' "$work/renamed_port/build.log" | grep -v 'area_bench_checks.sv\|Exiting due to' | grep -q .; then
    fail "renamed_port: fails to build for another reason (see $work/renamed_port/build.log)"
else
    echo "area_bench: renamed_port fails to build as it must: $(grep -m1 'Signal definition not found' "$work/renamed_port/build.log")"
fi

# a bound module that is renamed fails every run from cycle 0
copy renamed_module
edit renamed_module csi_residual.sv "module csi_residual #(" "module csi_residual_slice #("
edit renamed_module kangaroo_csi.sv "    csi_residual #(" "    csi_residual_slice #("
expect_failure renamed_module "the requester checks are bound to only part of the design" +case=edges

if [ $status -eq 0 ]; then
    echo "area_bench: PASS"
else
    echo "area_bench: FAIL"
fi
exit $status
