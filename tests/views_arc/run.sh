#!/usr/bin/env bash
cd "$(dirname "$0")/../.."
source tests/own_checks/expect.sh
views=${VIEWS_DIR:-build/views/handoff}
work=${RESET_ARC_WORK:-build/views/work/reset_arc_test}
sdc=${RESET_ARC_SDC:-build/eco/src/constraints/kangaroo_csi_func.sdc}
design=kangaroo_csi
corner=ss

rm -rf $work
mkdir -p $work
[ -n "${RESET_ARC_LIBS:-}" ] || { echo "wrong: RESET_ARC_LIBS is not set (cell and memory Liberty files at SS)"; exit 1; }

# check ARGS...: the reset arc check on a views folder at the given corners
check() {
    local folder=$1 name=$2
    shift 2
    python3 scripts/views/check_reset_arc.py --views $folder --sdc $sdc --work $work/$name \
        --arc rst_n rpt_tvalid --libs $corner "$RESET_ARC_LIBS" "$@"
}

# views_with NAME: a views folder of links, with room for an edited model
views_with() {
    mkdir -p $work/$1
    for file in $design.v ${design}_$corner.spef ${design}_$corner.lib; do
        [ -f $views/$file ] || { echo "wrong: missing $views/$file"; exit 1; }
        ln -sfr $views/$file $work/$1/$file
    done
}

# HAND-OFF MODEL
expect PASS reset_arc --shows "reset_arc corner=$corner" check $views good --corners $corner

# ARC SCALED OR REMOVED
views_with scaled
rm $work/scaled/${design}_$corner.lib
python3 tests/views_arc/edit_arc.py --arc rst_n rpt_tvalid --scale 1.1 \
    $views/${design}_$corner.lib $work/scaled/${design}_$corner.lib || exit 1
expect FAIL reset_arc --shows "the model and flat timing differ by" check $work/scaled scaled --corners $corner

views_with dropped
rm $work/dropped/${design}_$corner.lib
python3 tests/views_arc/edit_arc.py --arc rst_n rpt_tvalid --drop \
    $views/${design}_$corner.lib $work/dropped/${design}_$corner.lib || exit 1
expect FAIL reset_arc --shows "no combinational arc from rst_n to rpt_tvalid" \
    check $work/dropped dropped --corners $corner

# CORNER OR TIMER MISSING
# FF is asked for, but the folder holds SS alone and no libraries are given
# for FF.
views_with one_corner
expect FAIL reset_arc --shows "corner=ff missing" check $work/one_corner one_corner --corners $corner ff
expect FAIL reset_arc --shows "flat timing stopped" check $views stopped --corners $corner --timer false
exit $status
