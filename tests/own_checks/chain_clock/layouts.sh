#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
layout=${1:-build/eco/layout/kangaroo_csi}
sdc=${2:-build/eco/src/constraints/kangaroo_csi_func.sdc}
work=${CHAIN_CLOCK_WORK:-build/checks/chain_clock_test}
register='u_chain.chain_east_data[0]$_DFF_P_'
cell=${CHAIN_CLOCK_CELL:-HB1xp67_ASAP7_75t_L}
rm -rf $work
mkdir -p $work
for file in $layout.def $layout.v $layout.spef $sdc; do
    [ -f $file ] || { echo "wrong: missing $file (usage: $0 [LAYOUT_PREFIX [SDC]])"; exit 1; }
done

# SAME LAYOUT
# The reference is timed from the DEF and the candidate from the netlist,
# which names the registers with escaped brackets.
expect PASS chain_clock --shows "CHECK chain_clock PASS corners=ss,tt,ff registers=140 worst_ps=0.0" \
    python3 scripts/compare_chain_clock.py --reference $layout.def $layout.spef $sdc \
    --candidate $layout.v $layout.spef $sdc --work $work/same

# RESIZED LEAF BUFFER
# The leaf buffer ahead of one chain_out register becomes the kit's weakest buffer,
# with the same nets and parasitics.
python3 tests/own_checks/chain_clock/resize_leaf.py --register "$register" --cell $cell $layout.v $work/resized.v \
    || { echo "wrong: no resized copy"; exit 1; }
expect FAIL chain_clock --shows "miss: ss: $register/CLK arrives +" \
    python3 scripts/compare_chain_clock.py --reference-tables $work/same/reference \
    --candidate $work/resized.v $layout.spef $sdc --work $work/resized
exit $status
