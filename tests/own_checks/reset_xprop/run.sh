#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=build/checks/tests/reset_xprop
mkdir -p $work

# reset_design.py writes each RTL case, reset_netlist.py each netlist case.
run_rtl() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/reset_xprop/reset_design.py $work/$name.sv "$@" || { status=1; return; }
    CHECK_WORK_DIR=$work/$name expect $verdict reset_xprop --shows "$shows" \
        tools/reset_xprop.sh rtl $work/$name.sv
}

run_netlist() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/reset_xprop/reset_netlist.py $work/$name.v "$@" || { status=1; return; }
    CHECK_WORK_DIR=$work/$name expect $verdict reset_xprop --shows "$shows" \
        tools/reset_xprop.sh netlist $work/$name.v
}

run_rtl PASS "unknown=0" reset_tree
run_rtl FAIL "unknown=40 first: rpt_tvalid=0 rpt_tlast=x in cycle 8" tlast_unreset --tlast-unreset
run_rtl FAIL "unknown=4 first: rpt_tvalid=0 rpt_tlast=x in cycle 8" deep_reset_tree --tree-depth 9
run_rtl FAIL "unknown=40 first: rpt_tvalid=0 rpt_tlast=x in cycle 8" gate_without_reset --gate-without-reset
run_netlist PASS "unknown=0" gate_netlist
run_netlist FAIL "unknown=40 first: rpt_tvalid=x rpt_tlast=x in cycle 8" gate_without_reset_netlist --gate-without-reset
exit $status
