#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-}
shift
corners=${*:-ss tt ff}
work=${ABUTMENT_WORK:-build/abutment}
timer=${ABUTMENT_TIMER:-tools/timer.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_config=${FLOW_CONFIG:-flow/config.mk}
design=kangaroo_csi
mode_sdc=constraints/${design}_func.sdc

fail() {
    echo "CHECK abutment FAIL corner=$1 $2"
    status=1
}

flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$work/flow_values" "print-$1" | sed "s/^$1: *//"
}

status=0
mkdir -p "$work"
for corner in $corners; do
    case $corner in
        ss) libs_name=WC_NLDM_LIB_FILES ;;
        tt) libs_name=TC_NLDM_LIB_FILES ;;
        ff) libs_name=BC_NLDM_LIB_FILES ;;
        *) fail "$corner" "unknown corner"; continue ;;
    esac
    model=$views/${design}_$corner.lib
    spef=$views/${design}_$corner.spef
    netlist=$views/$design.v
    handoff_sdc=$views/${design}_func.sdc
    missing=""
    for file in "$model" "$spef" "$netlist" "$handoff_sdc" "$mode_sdc"; do
        [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        fail "$corner" "missing$missing (usage: scripts/abutment/check.sh VIEWS_DIR [CORNER...])"
        continue
    fi

    # LIBRARIES
    # The flow's own lists for the corner, and the memories' views.
    cells="$(flow_value $libs_name) $(flow_value ADDITIONAL_LIBS)"
    if [ "$(echo $cells | wc -w)" -lt 3 ]; then
        fail "$corner" "no cell libraries from $flow_config"
        continue
    fi

    # NETS ACROSS THE BOUNDARY
    joined=$work/${corner}_joined.spef
    python3 scripts/abutment/stitch_spef.py --pair scripts/abutment/kangaroo_csi_pair.v "$spef" "$joined" \
        > "$work/${corner}_joined.log" 2>&1 \
        || { fail "$corner" "cannot join the boundary nets, see $work/${corner}_joined.log"; continue; }

    # MODEL AND FLAT
    # The cell libraries come along in the model view for the SDC's driving
    # cell.
    rm -f "$work/${corner}"_*.tsv
    PAIR_VIEW=model PAIR_LIBS="$cells $model" PAIR_NETLISTS=scripts/abutment/kangaroo_csi_pair.v PAIR_SPEF= \
        PAIR_SDC=$handoff_sdc PAIR_MODE_SDC=$mode_sdc \
        PAIR_SLACKS=$work/${corner}_model.tsv PAIR_BUDGETS=$work/${corner}_model_budgets.tsv \
        $timer scripts/abutment/time_pair.tcl > "$work/${corner}_model.log" 2>&1 \
        || { fail "$corner" "model timing stopped, see $work/${corner}_model.log"; continue; }
    PAIR_VIEW=flat PAIR_LIBS="$cells" PAIR_NETLISTS="$netlist scripts/abutment/kangaroo_csi_pair.v" PAIR_SPEF=$spef PAIR_JOINED_SPEF=$joined \
        PAIR_SDC=$handoff_sdc PAIR_MODE_SDC=$mode_sdc \
        PAIR_SLACKS=$work/${corner}_flat.tsv PAIR_BUDGETS=$work/${corner}_flat_budgets.tsv \
        $timer scripts/abutment/time_pair.tcl > "$work/${corner}_flat.log" 2>&1 \
        || { fail "$corner" "flat timing stopped, see $work/${corner}_flat.log"; continue; }

    python3 scripts/abutment/compare.py --corner "$corner" --report "$work/${corner}_paths.tsv" \
        --budgets "$work/${corner}_model_budgets.tsv" "$work/${corner}_flat_budgets.tsv" \
        "$work/${corner}_model.tsv" "$work/${corner}_flat.tsv" || status=1
done
exit $status
