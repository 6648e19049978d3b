#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${LP_FORMAL_WORK:-build/lp_rtl/formal_test}
fail() { echo "FAIL: $*"; exit 1; }

# COPIES
# The wrong copy drops clear_best from the gate of the running maximum, so
# best keeps the last port's maximum where a new port or pass starts.
mkdir -p "$work"
scripts/eco_source.sh "$work/base"
scripts/lp_source.sh "$work/good"
sed 's/^+      \.enable      (candidate_valid | clear_best | rst),$/+      .enable      (candidate_valid | rst),/' \
    lp/rtl.patch > "$work/wrong_enable.patch"
! cmp -s lp/rtl.patch "$work/wrong_enable.patch" || fail "the wrong enable was not put into the patch copy"
scripts/lp_source.sh "$work/wrong" "$work/wrong_enable.patch"

# GOOD PATCH
# Every job must be proved.
tools/lp_equivalence.sh "$work/base" "$work/good" "$work/run_good" || fail "the patch is not proved equal to release 1.1"

# WRONG ENABLE
# The check must refute it with a counterexample, not end without an answer.
status=0
tools/lp_equivalence.sh "$work/base" "$work/wrong" "$work/run_wrong" select || status=$?
[ "$status" -eq 1 ] || fail "the wrong enable ended with status $status, not with a counterexample"

echo "PASS: the patch is proved and the wrong enable is refuted"
