#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
reference=${LEF_REFERENCE:-build/views/handoff/kangaroo_csi.lef}
work=${OWN_CHECKS_WORK:-build/checks/tests}/lef_compare
mkdir -p $work
[ -f $reference ] || { echo "wrong: missing $reference (make views)"; exit 1; }

# EDITED COPIES
# One row higher, one chain output dropped, and one chain input moved from its
# layer to the other chain layer.
awk '$1 == "SIZE" && $3 == "BY" {sub($4, $4 + 0.27)} {print}' $reference > $work/taller.lef
awk '$1 == "PIN" && $2 == "chain_out_tag[3]" {skip = 1} !skip {print} $1 == "END" && $2 == "chain_out_tag[3]" {skip = 0}' \
    $reference > $work/dropped_pin.lef
pin_layer=$(awk '$1 == "PIN" {pin = $2} pin == "chain_in_data[3]" && $1 == "LAYER" {print $2; exit}' $reference)
other_layer=$([ "$pin_layer" = M4 ] && echo M6 || echo M4)
awk -v layer=$other_layer '$1 == "PIN" {pin = $2} pin == "chain_in_data[3]" && $1 == "LAYER" {sub($2, layer)} {print}' \
    $reference > $work/other_layer.lef
for file in taller dropped_pin other_layer; do
    [ "$(diff $reference $work/$file.lef | grep -c '^[<>]')" -ge 1 ] || { echo "wrong: $file.lef is unchanged"; status=1; }
done

expect PASS lef_compare --shows "differences=0" python3 scripts/compare_lef.py $reference $reference
size=$(awk '$1 == "SIZE" && $3 == "BY" {printf "%g x %g um, reference %g x %g um", $2, $4 + 0.27, $2, $4; exit}' $reference)
expect FAIL lef_compare --shows "miss: size $size" \
    python3 scripts/compare_lef.py $reference $work/taller.lef
expect FAIL lef_compare --shows "miss: pin chain_out_tag[3] missing" \
    python3 scripts/compare_lef.py $reference $work/dropped_pin.lef
expect FAIL lef_compare --shows "miss: pin chain_in_data[3] shapes differ, layers $other_layer, reference $pin_layer" \
    python3 scripts/compare_lef.py $reference $work/other_layer.lef
expect FAIL lef_compare --shows "cannot read the candidate" python3 scripts/compare_lef.py $reference $work/none.lef
exit $status
