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
sdc_dir=${ABUTMENT_SDC_DIR:-constraints}
east_views=${ABUTMENT_EAST_VIEWS:-}

fail() {
    echo "CHECK abutment FAIL corner=$1 $2"
    status=1
}

flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$work/flow_values" "print-$1" | sed "s/^$1: *//"
}

# time_pair NAME VIEW MODE SDC [SLACKS]: one timing session of the pair
time_pair() {
    local name=$1 view=$2 mode=$3 sdc=$4 slacks=${5:-}
    local libs=$cells netlists="$netlist $east_netlist $pair" parasitics=$spef
    if [ "$view" = model ]; then
        libs="$cells $model $east_model" netlists=$pair parasitics=""
    fi
    PAIR_VIEW=$view PAIR_LIBS="$libs" PAIR_NETLISTS="$netlists" PAIR_SPEF=$parasitics PAIR_EAST_SPEF=$east_spef \
        PAIR_JOINED_SPEF=$joined \
        PAIR_SDC=$sdc PAIR_MODE_SDC=$sdc_dir/${design}_$mode.sdc \
        PAIR_SLACKS=$slacks PAIR_BUDGETS=$work/${name}_budgets.tsv \
        $timer scripts/abutment/time_pair.tcl > "$work/$name.log" 2>&1 \
        || { fail "$corner" "$name timing stopped, see $work/$name.log"; return 1; }
}

status=0
mkdir -p "$work"

# EAST INSTANCE FROM OTHER VIEWS
# Both netlists and both models define kangaroo_csi, so the east instance
# reads copies renamed to kangaroo_csi_east. Only the chain paths are
# compared in such a pair: the port budgets belong to each release's own
# views and are checked on its own pair.
pair=scripts/abutment/kangaroo_csi_pair.v
east_netlist=""
east_model=""
if [ -n "$east_views" ]; then
    pair=$work/kangaroo_csi_pair_mixed.v
    east_netlist=$work/${design}_east.v
    sed 's/^\(\s*\)kangaroo_csi east (/\1kangaroo_csi_east east (/' scripts/abutment/kangaroo_csi_pair.v > "$pair"
    if [ ! -f "$east_views/$design.v" ]; then
        fail all "missing $east_views/$design.v"
        exit 1
    fi
    sed "s/^module $design (/module ${design}_east (/" "$east_views/$design.v" > "$east_netlist"
    if [ "$(grep -c '^\s*kangaroo_csi_east east (' "$pair")" != 1 ] || [ "$(grep -c '^module ' "$east_netlist")" != 1 ] \
            || [ "$(grep -c "^module ${design}_east (" "$east_netlist")" != 1 ]; then
        fail all "cannot rename the east instance's module in $pair and $east_netlist"
        exit 1
    fi
    echo "note: west from $views, east from $east_views; port budgets are left to each release's own pair"
fi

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
    func_sdc=$views/${design}_func_$corner.sdc
    shift_sdc=$views/${design}_shift_$corner.sdc
    east_spef=$spef
    east_files=""
    if [ -n "$east_views" ]; then
        east_spef=$east_views/${design}_$corner.spef
        func_sdc=$east_views/${design}_func_$corner.sdc
        east_files="$east_views/${design}_$corner.lib $east_spef"
    fi
    missing=""
    for file in "$model" "$spef" "$netlist" "$func_sdc" "$shift_sdc" $east_files \
            $sdc_dir/${design}_func.sdc $sdc_dir/${design}_shift.sdc; do
        [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        fail "$corner" "missing$missing (usage: [ABUTMENT_EAST_VIEWS=DIR] scripts/abutment/check.sh VIEWS_DIR [CORNER...])"
        continue
    fi
    if [ -n "$east_views" ]; then
        east_model=$work/${design}_east_$corner.lib
        sed -e "s/^library (${design}_$corner)/library (${design}_east_$corner)/" \
            -e "s/^\(\s*\)cell (\"\?$design\"\?)/\1cell (\"${design}_east\")/" \
            "$east_views/${design}_$corner.lib" > "$east_model"
        if [ "$(grep -c "^library (${design}_east_$corner)" "$east_model")" != 1 ] \
                || [ "$(grep -c "^\s*cell (\"${design}_east\")" "$east_model")" != 1 ]; then
            fail "$corner" "cannot rename the library and cell of $east_views/${design}_$corner.lib"
            continue
        fi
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
    python3 scripts/abutment/stitch_spef.py --pair scripts/abutment/kangaroo_csi_pair.v --east-spef "$east_spef" \
        "$spef" "$joined" \
        > "$work/${corner}_joined.log" 2>&1 \
        || { fail "$corner" "cannot join the boundary nets, see $work/${corner}_joined.log"; continue; }

    # MODEL AND FLAT
    # The cell libraries come along in the model view for the SDC's driving
    # cell.
    rm -f "$work/${corner}"_*.tsv
    time_pair ${corner}_model model func "$func_sdc" "$work/${corner}_model.tsv" || continue
    time_pair ${corner}_flat flat func "$func_sdc" "$work/${corner}_flat.tsv" || continue
    if [ -n "$east_views" ]; then
        python3 scripts/abutment/compare.py --corner "$corner" --report "$work/${corner}_paths.tsv" \
            "$work/${corner}_model.tsv" "$work/${corner}_flat.tsv" || status=1
        continue
    fi

    # SHIFT MODE
    # The models are of the functional mode, so the shift-mode hand-off SDC
    # is timed on the flat netlists alone.
    time_pair ${corner}_shift flat shift "$shift_sdc" || continue

    python3 scripts/abutment/compare.py --corner "$corner" --report "$work/${corner}_paths.tsv" \
        "$work/${corner}_model.tsv" "$work/${corner}_flat.tsv" \
        --budgets func "$func_sdc" $sdc_dir/${design}_func.sdc \
            model="$work/${corner}_model_budgets.tsv" flat="$work/${corner}_flat_budgets.tsv" \
        --budgets shift "$shift_sdc" $sdc_dir/${design}_shift.sdc flat="$work/${corner}_shift_budgets.tsv" \
        || status=1
done
exit $status
