#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-}
shift
corners=${*:-ff ss tt}
work=${CONTEXT_WORK:-build/context_hold}
timer=${CONTEXT_TIMER:-tools/timer.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_config=${FLOW_CONFIG:-flow/config.mk}
design=kangaroo_csi
mode=${CONTEXT_MODE:-func}
mode_sdc=${CONTEXT_MODE_SDC:-constraints/${design}_$mode.sdc}
pair=scripts/abutment/${design}_pair.v
port_nets=${CONTEXT_PORT_NETS:-split}

fail() {
    echo "CONTEXT hold FAIL mode=$mode corner=$1 $2"
    status=1
}

flow_value() {
    make -s --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/$flow_config" \
        WORK_HOME="$work/flow_values" "print-$1" | sed "s/^$1: *//"
}

status=0
mkdir -p "$work"
case $port_nets in
    split|whole) ;;
    *) fail all "CONTEXT_PORT_NETS is $port_nets, not split or whole"; exit 1 ;;
esac

# PAIR CONSTRAINTS
pair_sdc=$work/pair_$mode.sdc
python3 scripts/abutment/context_hold.py sdc --pair "$pair" "$mode_sdc" "$pair_sdc" > "$work/pair_sdc.log" 2>&1 \
    || { cat "$work/pair_sdc.log"; fail all "cannot write the pair SDC from $mode_sdc"; exit 1; }

for corner in $corners; do
    case $corner in
        ss) libs_name=WC_NLDM_LIB_FILES ;;
        tt) libs_name=TC_NLDM_LIB_FILES ;;
        ff) libs_name=BC_NLDM_LIB_FILES ;;
        *) fail "$corner" "unknown corner"; continue ;;
    esac
    spef=$views/${design}_$corner.spef
    netlist=$views/$design.v
    missing=""
    for file in "$spef" "$netlist"; do
        [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        fail "$corner" "missing$missing (usage: scripts/abutment/context_hold.sh VIEWS_DIR [CORNER...])"
        continue
    fi

    # LIBRARIES
    cells="$(flow_value $libs_name) $(flow_value ADDITIONAL_LIBS)"
    if [ "$(echo $cells | wc -w)" -lt 3 ]; then
        fail "$corner" "no cell libraries from $flow_config"
        continue
    fi

    # NETS ACROSS THE BOUNDARY
    joined=$work/${corner}_joined.spef
    python3 scripts/abutment/stitch_spef.py --pair "$pair" "$spef" "$joined" > "$work/${corner}_joined.log" 2>&1 \
        || { fail "$corner" "cannot join the boundary nets, see $work/${corner}_joined.log"; continue; }

    port_spef=""
    if [ "$port_nets" = whole ]; then
        port_spef=$work/${corner}_ports.spef
        python3 scripts/abutment/context_hold.py port-nets --pair "$pair" "$spef" "$port_spef" \
            > "$work/${corner}_ports.log" 2>&1 \
            || { fail "$corner" "cannot write the port nets, see $work/${corner}_ports.log"; continue; }
    fi

    # ALONE AND IN THE PAIR
    rm -f "$work/${corner}_alone.tsv" "$work/${corner}_pair.tsv"
    CONTEXT_VIEW=alone CONTEXT_LIBS="$cells" CONTEXT_NETLISTS=$netlist CONTEXT_SPEF=$spef \
        CONTEXT_SDC=$mode_sdc CONTEXT_ENDPOINTS=$work/${corner}_alone.tsv \
        $timer scripts/abutment/context_hold.tcl > "$work/${corner}_alone.log" 2>&1 \
        || { fail "$corner" "timing alone stopped, see $work/${corner}_alone.log"; continue; }
    CONTEXT_VIEW=pair CONTEXT_LIBS="$cells" CONTEXT_NETLISTS="$netlist $pair" CONTEXT_SPEF=$spef \
        CONTEXT_JOINED_SPEF=$joined CONTEXT_PORT_SPEF=$port_spef CONTEXT_SDC=$pair_sdc CONTEXT_ENDPOINTS=$work/${corner}_pair.tsv \
        $timer scripts/abutment/context_hold.tcl > "$work/${corner}_pair.log" 2>&1 \
        || { fail "$corner" "timing in the pair stopped, see $work/${corner}_pair.log"; continue; }

    python3 scripts/abutment/context_hold.py compare --mode "$mode" --corner "$corner" --report "$work/${corner}_endpoints.tsv" \
        "$work/${corner}_alone.tsv" "$work/${corner}_pair.tsv" || status=1
done
exit $status
