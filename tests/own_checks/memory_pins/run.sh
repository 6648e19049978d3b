#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=${OWN_CHECKS_WORK:-build/checks/tests}/memory_pins
mkdir -p $work

# memory_tree.py writes each case's netlist, SPEF and SDC.
run_clock() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/memory_pins/memory_tree.py $work/$name "$@" || { status=1; return; }
    CHECK_LOG_DIR=$work/$name.clock expect $verdict clock --shows "$shows" \
        scripts/check_clock.sh ss $work/$name.v $work/$name.spef $work/$name.sdc
}

run_slack() {
    local verdict=$1 shows=$2 name=$3
    shift 3
    python3 tests/own_checks/memory_pins/memory_tree.py $work/$name "$@" || { status=1; return; }
    CHECK_LOG_DIR=$work/$name.slack expect $verdict memory_slack --shows "$shows" \
        scripts/memory_slack.sh $work/$name.v $work/$name.spef $work/$name.sdc
}

run_clock PASS "memories: insertion" ten_memories
run_clock FAIL "9 memory clock pins" nine_memories --memories 9
run_clock FAIL "miss: skew" late_memories --late-memories 5
run_slack PASS "memory pins: 10 memories" ten_memories
run_slack FAIL "no memories" no_memories --memories 0
run_slack FAIL "no timed setup path at the memory outputs" unread_memories --unread-memories
exit $status
