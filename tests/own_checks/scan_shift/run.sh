#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=build/checks/tests/scan_shift
mkdir -p $work

# scan_netlist.py writes each case's netlist.
run_case() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/scan_shift/scan_netlist.py $work/$name.v "$@" || { status=1; return; }
    expect $verdict scan_shift --shows "$shows" tools/scan_shift.sh $work/$name.v $work/$name
}

run_case PASS "lengths=5,6,5,5,7,5,5,5" stitched
run_case FAIL "chain 4 (length 7) does not shift" se_low --se-low 4
run_case FAIL "chain 2 (length 5) does not shift" gate_closed --gate-closed
run_case FAIL "chains not traced" crossed_outputs --cross-outputs
exit $status
