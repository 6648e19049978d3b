#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=${OWN_CHECKS_WORK:-build/checks/tests}/clock
mkdir -p $work

# clock_tree.py writes each case's netlist, SPEF and SDC.
run_case() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/clock/clock_tree.py $work/$name "$@" || { status=1; return; }
    CHECK_LOG_DIR=$work/$name.logs CLOCK_MEMORY_COUNT=0 expect $verdict clock --shows "$shows" \
        scripts/check_clock.sh ss $work/$name.v $work/$name.spef $work/$name.sdc
}

run_case PASS "clock slew limit: none" balanced
run_case FAIL "miss: chain register chain_east/CLK" late_launch --late-launch 3
run_case FAIL "miss: skew" late_register --late-register 6
run_case FAIL "miss: insertion" long_trunk --trunk 20
run_case FAIL "miss: clock slew" slew_limit --clock-slew-limit 5
run_case PASS "clock gates: 1 in the tree, sinks by gates ahead 0:5 1:1" one_gate --gates 1
run_case FAIL "miss: 2 clock gates in series ahead of inner_0/CLK" nested_gates --gates 2
exit $status
