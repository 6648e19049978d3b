#!/usr/bin/env bash
# Usage: tests/abutment/run.sh
# VIEWS_DIR (default build/views/handoff) and ABUTMENT_TEST_CORNER (default ff)
# choose the views and the corner. The cases are described in
# scripts/abutment/README.rst.
cd "$(dirname "$0")/../.."
source tests/own_checks/expect.sh
views=${VIEWS_DIR:-build/views/handoff}
corner=${ABUTMENT_TEST_CORNER:-ff}
work=build/checks/tests/abutment
shifted=$work/shifted_views
design=kangaroo_csi
shift_ps=20

rm -rf $work
mkdir -p $shifted
for file in $design.v ${design}_$corner.spef; do
    [ -f $views/$file ] || { echo "wrong: missing $views/$file"; exit 1; }
    ln -sr $views/$file $shifted/$file
done
python3 tests/abutment/shift_arc.py --pin "chain_out_data[0]" --ps $shift_ps \
    $views/${design}_$corner.lib $shifted/${design}_$corner.lib || exit 1

# BASELINE
ABUTMENT_WORK=$work/baseline scripts/abutment/check.sh $views $corner
[ -f $work/baseline/${corner}_paths.tsv ] || { echo "wrong: the baseline run gave no paths"; exit 1; }

# SHIFTED MODEL
expect FAIL abutment --shows "at east/chain_in_data[0]" \
    env ABUTMENT_WORK=$work/shifted scripts/abutment/check.sh $shifted $corner

# Setup slack through the shifted arc falls by the shift and hold slack rises
# by it. The flat slacks stay.
python3 - $work/baseline/${corner}_paths.tsv $work/shifted/${corner}_paths.tsv $shift_ps <<'PYTHON' || status=1
import sys
rows = [{line.split()[0]: line.split()[1:] for line in open(path)} for path in sys.argv[1:3]]
shift = float(sys.argv[3])
pin = "east/chain_in_data[0]"
baseline, shifted = ([float(value) for value in table[pin][:4]] for table in rows)
moves = [shifted[index] - baseline[index] for index in range(4)]
expected = [-shift, 0.0, shift, 0.0]
if any(abs(move - want) > 0.5 for move, want in zip(moves, expected)):
    print(f"wrong: {pin} slacks moved by {moves}, expected {expected}")
    sys.exit(1)
print(f"ok: {pin} setup_model {moves[0]:+.1f} ps, hold_model {moves[2]:+.1f} ps, flat unchanged")
PYTHON
exit $status
